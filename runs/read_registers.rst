Host-read registers
===================

The whole sign-off run (``runs/signoff_first.rst``) missed setup at the slow
corner by 1.47 ns on the host reads of the lane banks. A macro's ``dout0``
comes after the falling edge, and the path then crossed the lane's read
select and the command unit's select into ``u_command.write_word``:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -1.4675 ns (at least 0), u_lane[1].u_core.second_pair.u_bank_re_1.u_macro/dout0[5] to u_command.write_word[5]$_DFFE_PP0P_/D; 62 of 56430 endpoints miss, by 17.09 ns in all

Commit 6cf027b registers every macro's read data for the command unit in the
top, on the root clock, so the placer puts the register beside the macro, and
the command unit takes it one cycle later (one more stage in its read
pipeline, counted in its tx FIFO room). All 12 bench runs, coverage and
mutants pass on it. The flow was run from a clean build folder (``make synth
layout final``) and judged with ``signoff run --only slack,electrical,clocks``:

=============================  ===============  ===============
Figure                         28f5ebc          6cf027b
=============================  ===============  ===============
setup WNS, ss_100C_1v60        -1.47 ns         -0.49 ns
failing endpoints, TNS         62, -17.09 ns    52, -8.13 ns
slew pins over at ss           232              84
capacitance pins over at ss    6                3
clock pins over 150 ps at tt   76               96
router DRC, antenna (router)   0, 0             0, 0
=============================  ===============  ===============

The worst path is now inside the lanes' update multiplier
(``u_lane[1].u_core.u_update.ii_high[15]`` to ``prod_re[35]``), the second
stage of ``cmac``, where the routed wires of the partial-product registers
cost about half a nanosecond. The rest of the sign-off checks were not run on
this layout.

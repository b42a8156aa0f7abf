First whole sign-off run
========================

The whole sign-off run was made on the routed full-size layout of the two-lane
netlist (80,500 cells, 14 SRAMs), from the finish stage of the calibrated-wire
run (``runs/calibrated_wires.rst``), with the RTL at commit 28f5ebc. It took
36 minutes on 12 cores. The verdict was SIGNOFF FAIL with 24 checks passed and
five failed: slack, electrical, clocks, antenna and drc. Every miss is listed
in ``signoff/pending``.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  lvs          10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  slack        setup/func/ss_100C_1v60: -1.4675 ns, u_lane[1].u_core.second_pair.u_bank_re_1.u_macro/dout0[5] to u_command.write_word[5]; 62 of 56430 endpoints miss, by 17.09 ns in all
   FAIL  electrical   slew/func/ss_100C_1v60: 232 pins over; worst rebuffer55557/A 3.013 ns (at most 0.75)
   FAIL  clocks       slew/func/tt_025C_1v80: 695.81 ps (at most 150), u_dispatch.fbw_p1_addr[8]; 76 of 19233 pins over
   FAIL  antenna      35 nets break an antenna rule
   FAIL  drc          rule/npc.2: 4 markers

==========================  ================  =====================
Figure                      Placed (ideal)    Routed, sign-off
==========================  ================  =====================
setup WNS, ss_100C_1v60     +0.74 ns          -1.47 ns
hold WNS, ff_n40C_1v95      +0.17 ns          +0.10 ns
clock latency, skew         ideal             5.77 ns, 1.03 ns
utilization                 60.3%             64.6%
power (workload)                              228 mW, 111 mW in SRAMs
static IR drop                                0.93% (14.8 mV)
router DRC, antenna                           0, 35 nets
==========================  ================  =====================

The setup misses are the host reads: a macro's ``dout0`` comes after the
falling edge, and for the lane banks it then crosses the lane's read select
and the command unit's into ``u_command.write_word``, up to 2.5 mm away. No
layout setting closes half a cycle over that distance, so the fix is in the
RTL: register each macro's read data beside it and take it one cycle later.
That change passes all 12 bench runs but has not been laid out through a whole
run, so it is not in this layout. The slew and capacitance misses sit on long
repair-buffer nets, and the ECO round that repairs them left 25 router shorts
(``runs/calibrated_wires.rst``). The npc.2 markers are tie cells next to small
cells, a known trap of the kit that the placement padding of ``conb_1``
avoids. The antenna misses are on met4 wires rerouted after the repair.

The project's own checks on the final netlist passed: the port compare (16
output packets, 528 words, bit-identical between the IHP and the routed
sky130 netlist and the model), the four-state run, the scan shift through all
16 chains and the kit separation check.

Wire estimates calibrated to the extraction
===========================================

The first routed layout (``runs/routed.rst``) read -2.71 ns on extracted
wires against +0.04 ns at global route. Its placement and tree had taken
the LEF's met2 and met3 values for every wire. We measured the extracted
wires of that layout net by net, with the routed length of each layer from
the database and the total capacitance and resistance from the SPEF of each
corner. Nets over 200 um (12,003 signal nets, 202 clock nets) give:

=========================  ============  ============  ==============
Wire, per um               LEF estimate  max RC, slow  min RC, fast
=========================  ============  ============  ==============
signal capacitance (met2)  0.078 fF      0.210 fF      0.166 fF
signal resistance          0.89 ohm      1.28 ohm      0.88 ohm
clock capacitance (met3)   0.086 fF      0.196 fF      0.156 fF
clock resistance           0.16 ohm      0.60 ohm      0.49 ohm
=========================  ============  ============  ==============

The values per layer differ little (0.19 to 0.24 fF/um on met1 to met4,
with coupling), so one figure serves each kind of wire. The resistances
include the vias of a long net. The settings now carry these values for
each corner (``SIGNAL_WIRE_RC_SLOW`` and the like in ``flow/settings.mk``),
and every stage from placement on reads them. Placement times the slow
corner alone.

On the layout routed with the new estimates, the same measurement gives
0.209 fF/um and 1.24 ohm/um for long signal nets and 0.191 fF/um and
0.62 ohm/um for long clock nets at the slow corner, which matches the
settings within 3% for capacitance.

Clock tree
----------

The heavier wires made the tree deeper, and the stage stopped when an SRAM
clock pin found none of its capture registers within four levels of logic
(the read data now passes more repair buffers) and tried to join the other
port's net before that was placed (ODB-0440). Such ports now go last, and
where neither port finds its registers, the pin takes a near leaf at the
mean capture arrival of the other macros. A first try that put them on the
first leaf of the branch left 1.2 ns of slew at the lane read banks' clock
pins, 2 mm from their leaf.

The builder now reports the latency that the extraction found before:

.. code-block:: text

   CTS-0901  Latency 5375.0 - 5815.0 ps, skew 440.0 ps, largest slew at a register 189.7 ps, wire 309449 um

Results
-------

==========================  ==========  =================  ============
Figure                      before      calibrated, groute  calibrated,
                            (routed)                        extracted
==========================  ==========  =================  ============
setup WNS, slow             -2.71 ns    -0.07 ns           -1.47 ns
setup TNS, slow             -667.95 ns  -0.08 ns           -40.98 ns
recovery slack, slow        +2.22 ns    +2.34 ns           +2.02 ns
removal slack, fast         +0.06 ns    +0.04 ns           +0.03 ns
hold WNS, fast              +0.01 ns    +0.04 ns           +0.03 ns
clk_core latency, slow      5.0-5.8 ns  5.4-5.8 ns         5.5-6.3 ns
slew and cap report lines   6,600       41                 469
worst slew                  3.9 ns      1.07 ns            2.26 ns
global-route overflow       10          73                 
router violations           0                              0
antenna violations          0           0                  0
detailed route, 8 threads   677 s                          138 s
==========================  ==========  =================  ============

The reset tree (u_core_reset.stage_2 through the test-mode mux to some
8,000 reset pins) is now buffered for the real wires in placement, and its
recovery and removal checks pass at both corners.

Two faults remain. The worst paths are the host reads of the lane banks
(``u_lane[1].u_core.second_pair.u_bank_re_1`` to ``u_command.write_word``),
which cross the die in the half cycle after the SRAM's falling edge. And the
global-route estimate is still light: its wire capacitance on the longest
nets was 0.34 pF where the extraction found 0.93 pF (``net1603``), because
estimates from routes take the LEF's layer values, which ``set_wire_rc``
does not change. That is why global route read -0.07 ns and the
extraction -1.47 ns.

Layer values for route estimates
--------------------------------

Estimates from global routes now take per-layer values fitted to the same
extraction (``LAYER_RC_SLOW`` and ``LAYER_RC_FAST`` in
``flow/route_settings.mk``). Global route then read -2.87 ns, which is
pessimistic, but its repair was sized for the real wires. Sign-off's own
timing on this layout (``final.def`` of the finish stage):

.. code-block:: text

   fail setup/func/ss_100C_1v60: -1.4675 ns, u_lane[1].u_core.second_pair.u_bank_re_1.u_macro/dout0[5]
        to u_command.write_word[5]$_DFFE_PP0P_/D; 62 of 56430 endpoints miss, by 17.09 ns in all
   fail slew/func/ss_100C_1v60: 232 pins over; worst rebuffer55557/A 3.013 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 6 pins over; worst rebuffer40122/Y 669.7 fF (at most 501.7)
   fail slew/func/tt_025C_1v80: 695.81 ps (at most 150), u_dispatch.fbw_p1_addr[8]$_DFF_P_/CLK

Hold passes at +0.10 ns, and every recovery and removal check passes. The
router left 0 violations and 0 antenna violations, in 263 s on six threads.

The ECO stage (``flow/eco.tcl``) was run on this layout. Its repair took the
extracted setup from -1.20 to -0.91 ns and left hold at +0.12 ns, with 195
design buffers, 233 timing buffers and 187 hold buffers. The router could not
close the changes: 25 shorts stayed in the lanes' channel near x 1890 um
(y 780, 1340 and 1770 um), so extraction refused the layout (RCX-0577) and
the stage failed. The committed layout is therefore the finish stage's. The
first ECO try had locked the resized cells as well and was stopped.

Not run: sign-off's layout checks finished but were not read in time, and the
other sign-off checks were not run. The remaining setup misses are the host
reads of the lane banks, which cross the die in the half cycle after the
SRAM's falling edge. These need a register stage for the lane read data
ahead of the command unit. No layout setting can close them.

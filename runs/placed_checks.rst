Sign-off checks on the placed design
====================================

The placed DEF of the two-lane netlist (80,514 cells) was given to the
sign-off command's early run and to its placement, macro and grid checks, as
CI runs them.

The grid check failed on the lockup latches:

::

    FAIL  grid   6 of 7 items passed
            fail pins: 20 supply pins are on no net of their kind (global_connect
            ties cells that were added late): scan_lockup_0/VGND, scan_lockup_0/VNB,
            scan_lockup_0/VPB, scan_lockup_0/VPWR, scan_lockup_1/VGND and 15 more

The stitch creates the five latches after the power grid stage, which had
applied the supply connections, so the latches' supply pins stayed open. The
placement repair's own buffers were joined by the repair. The connection rules
now live in one procedure of ``flow/kit.tcl``, which the grid stage, the stitch
and the placement stage all apply.

=========================  ======================  ======================
Check                      Before                  After
=========================  ======================  ======================
early: lock, sdc,          pass                    pass
constrained, exceptions,
taps
placement                  pass (4 of 4)           pass (4 of 4)
macros                     pass (7 of 7)           pass (7 of 7)
grid                       fail (6 of 7)           pass (7 of 7)
=========================  ======================  ======================

The early run judged taps on all 95,160 cells that lie on a row. Its constraint
checks passed once the sign-off configuration had the port entries. Routing,
antennas, the drop and every timing check need the later stages and were not
run.

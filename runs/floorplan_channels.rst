Spine width and the dispatcher's memories
==========================================

The first full-size placement of the four-lane netlist (133,385 cells) met
timing at the slow corner but did not route. A global route of the placed
design, run at the end of the placement stage, left 26,616 tracks of overflow,
most of it vertical, around the spine beside the two middle macro rows:

::

    [WARNING GRT-9012] 21% of the die asks for more than detailed routing can fill,
    up to 450% near (1697.4, 993.6) um.

    met2  ...  35.44%  0 / 11 / 15713
    met4  ...  26.25%  0 /  5 / 14935

The nets in the crowded gcells were the dispatcher's broadcast to the lanes
(``lane_in_fbw``, ``lane_in_steer``, the lanes' ``beam_*`` and ``steer_*``
input registers), the lanes' outputs back to the dispatcher, and the read data
of ``u_fbw`` and ``u_spec``, which stood at the south and north ends of
column 1. The dispatcher sits in the middle of the spine, so all of that ran
north and south through the 200 um spine past rows 1 and 2. The SRAMs block
met1 to met4 over almost all of their area, so nothing can take a path over
them.

We moved ``u_fbw`` and ``u_spec`` to the middle of column 1, beside the
dispatcher, and ``u_coef`` and ``u_ola``, which the engine uses on both
ports, to the ends of the column beside the histories. That removed the memory traffic
from the spine. The broadcast itself (about 490 nets to every lane, and about
100 nets back from each lane) still needs more vertical tracks than a 200 um
spine has, so the spine was widened to 400 um. The width comes out of the
channel height, since the utilization fixes the area.

The overflow below is the sum, over all gcell edges, of the tracks that the
global route needs beyond their capacity. WNS, TNS and hold are at
ss_100C_1v60 on placement estimates with ideal clocks.

==============================  =======  =========  ========  ========
Four lanes, 133,385 cells       WNS ns   overflow   vertical  horizontal
==============================  =======  =========  ========  ========
first slots, 200 um spine       +0.69    26,616     21,912    4,704
moved slots, 200 um spine       +0.49    5,263      4,893     370
moved slots, 300 um spine       +0.64    5,743      3,672     2,071
moved slots, 100 um gaps        +0.50    16,018     14,720    1,298
moved slots, 400 um spine       +0.49    3,521      958       2,563
==============================  =======  =========  ========  ========

The netlist then came to two lanes (82,612 cells, 1.006 mm2), as the sizing
rule asks. On that netlist the same choices hold:

==============================  =======  =========
Two lanes, 82,612 cells         WNS ns   overflow
==============================  =======  =========
moved slots, 400 um spine       +0.72    12
moved slots, 200 um spine       +0.66    11,333
first slots, 200 um spine       +0.51    2,563
first slots, 400 um spine       -1.82    0
rows starting with N            +0.80    1,450
==============================  =======  =========

The first slots with a wide spine route but fail timing. Their worst path is
the host read of ``u_lane[1].u_core.second_pair.u_bank_im_1`` (north-east
corner) into ``u_command.write_word``, a half-cycle path from the SRAM's
falling-edge read across the die to the command unit. With the moved slots the
same path is the worst one of the placed design at +0.72 ns.

Starting the rows with N puts the wide read-write channel in the middle, but
it leaves two read channels of 142 um beside it, and the horizontal traffic
between the halves crowds there. We kept FS at the south.

The remaining hot spot of the four-lane netlist is horizontal, at the east
ends of ``u_fbw`` and ``u_spec`` where the middle channel meets the spine.
Halos of 10 um in place of 5 changed it little (3,351). Soft blockages at that
mouth were not tried, because at two lanes the overflow is 12 tracks.

On the two-lane netlist of 82,199 cells the global route still found 9% of
the die above what detailed routing fills, worst at the east mouth of the
middle channel (1904, 1352 um), though with one track of overflow. A target
density of 0.45 in place of 0.55 spreads the lanes' logic into the empty east
ends of their channels:

::

    0.55  [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill,
          up to 139% near (1904.4, 1352.4) um. With 4115 tracks over 115% ...
    0.45  [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill,
          up to 140% near (1904.4, 1352.4) um. With 2446 tracks over 115% ...

WNS went from +0.96 to +0.83 ns, and the cell area is the same. Routability
mode in global placement changed nothing, so it is left at the default.

A four-lane synthesis of the current RTL (132,308 cells) on the committed
floorplan gives 2,242 tracks of overflow and 13% of the die above what
detailed routing fills, worst at the read-port corner of lane 2's real bank
(2553, 1532 um). Gaps of 80 um in place of 60 moved the crowding back to the
spine's west mouth and raised the overflow to 14,530. At four lanes the layout
stays at the edge of routability, so the cure would be a narrower dispatcher
bus in the RTL (the 480-bit broadcast sent over more cycles), not a wider
floorplan.

Not checked here: detailed routing, the clock tree and its skew, hold at the
fast corner, and the sign-off drop analysis.

Global-route layer adjustments
==============================

The global-route stage was first run on the clock-tree database with the
adjustments that served a sky130 tile elsewhere (0.5, 0.35, 0.2 and 0.15 on
met1 to met4). The router ended with congestion and stopped:

.. code-block:: text

   met1            656108        267887           40.83%            12 /  0 / 24223
   met2            787820        400840           50.88%             0 /  7 / 8768
   met3            670602        346102           51.61%             5 /  0 / 10726
   met4            714335        236473           33.10%             0 /  3 / 1736
   GRT-1285 2885 nets must cross the edge of the area from (814.2, 793.5) to (2056.2, 1759.5) um,
            but at these settings the router counts 2361 tracks across it
   ERROR GRT-0232 Routing congestion too high.

Usage is under 52% on every layer, so the die has room. The overflow sits at
the mouths of the channels between the macro rows and in the lanes' channel
at x 1900 um, where the macros block met1 to met4 and every wire of a lane
crosses a few gcells. Any capacity taken off met1 and met2 there is missed at
once. We then routed the same database with full capacity and with a light
cut, and kept the full capacity:

==============================  ====================  =============
Adjustments, met1 to met4       overflow (tracks)     edges over
==============================  ====================  =============
0.5, 0.35, 0.2, 0.15            45,453                stopped
0.2, 0.1, 0, 0                  3,679                 2,007
0, 0, 0, 0                      10                    7
==============================  ====================  =============

After the repair on routed estimates (1,070 buffers, 1,277 hold buffers) and
the incremental route, 10 tracks stay over, 7 on met1 and 3 on met3, near
(1877, 1256) um. Detailed routing was started with those 10, which is less
than the one track in a crowded gcell that the router reports as closing.

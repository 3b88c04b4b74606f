Compact derivative: floorplan trials
====================================

The trials that fixed the derivative's outline, north row and region densities before its layout (doc/plan.rst,
section Compact derivative). Each trial ran ``make compact-trial TRIAL=NAME TRIAL_SETTINGS=...`` on the ECO's
synthesis of release 1.3's sources (the same netlist throughout), from floorplan to global route at 4 threads, for
three placement draws: draw 1 is the placer's own seed, draws 2 and 3 the seeds 2 and 3. Each row gives, per draw,
the tracks of overflow at global route and after its repairs (hold and antenna repair included), then setup in
func at ss and the worst hold over both modes and the three corners at global route, in ns. Where the overflow lay
is read from the congestion report after the repairs (``flow/congestion_summary.py``, squares of 150 um; x and y
from the die's lower-left corner). All trials were run on 2026-12-21 from the scripts of the commits of that day up
to fcc7161; the settings of each are those of flow/compact.mk at that commit with the changes named.

Geometry
--------

Release 1.3's south macros are 416.5 um high (replay lo and hi, 683.1 um wide each) and 397.5 um (FIFO lo, 479.8 um
wide); the north tables and FIFO hi are 397.5 um high and stand 41.4 um below the core's top edge. The margins are
release 1.3's (30.36 um east and west, 32.64 um north and south).

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um)
     - band
     - channel replay hi to FIFO lo
     - north-west mouth (north channel 113 um)
   * - release 1.3
     - 2,265.50 x 1,455.20
     - 2,204.78 x 1,389.92
     - 534.5 um
     - 298.8 um
     - 592.6 um
   * - 1.57 to 1 (``DIE_ASPECT=1.57``)
     - 2,175.34 x 1,379.04
     - 2,114.62 x 1,313.76
     - 458.3 um
     - 208.6 um
     - 502.3 um
   * - 1.50 to 1 (``DIE_ASPECT=1.50``)
     - 2,133.02 x 1,406.24
     - 2,072.30 x 1,340.96
     - 485.5 um
     - 166.3 um
     - 460.0 um

Both outlines hold 2,999,881 and 2,999,538 um2. The floorplan's estimate of the standard cells with scan and
placement growth is 798,760 um2, 55.2% of the core less the macros at either outline.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - draw 1
     - draw 2
     - draw 3
     - setup, worst hold (draws 1, 2, 3)
   * - A157: 1.57 to 1, north channel 113 um, pins over it; padding 3 sites beside correlator cells, 1 beside the
       rest; routability ceiling 0.80
     - 288, 311
     - 159, 177
     - 131, 165
     - 0.425, 0.068; 0.214, 0.064; 0.418, 0.082
   * - B157: as A157, the north pins over the north-west mouth and the table pair east, 60 um from FIFO hi
     - 174, 120
     - 153, 113
     - 465, 555
     - 0.406, 0.054; 0.397, 0.093; 0.149, 0.097
   * - A157p: as A157, padding 2 and 0
     - 121, 94
     - 137, 100
     - 101, 86
     - 0.409, 0.062; 0.501, 0.077; 0.302, 0.092
   * - B157p: as B157, padding 2 and 0
     - stopped in the floorplan
     -
     -
     -
   * - A157c: as A157p, the pins fixed (below), routability ceiling 0.85
     - 666, 660
     - 88, 66
     - 49, 36
     - 0.398, 0.074; 0.345, 0.062; 0.390, 0.076
   * - B157c: as B157p, the pins fixed, routability ceiling 0.85
     - 174, 157
     - 125, 108
     - 140, 125
     - 0.250, 0.057; 0.549, 0.060; 0.264, 0.067
   * - A150c: as A157c at 1.50 to 1
     - 147, 114
     - 60, 50
     - 52, 49
     - 0.200, 0.060; 0.421, 0.060; 0.404, 0.077
   * - A150s: as A150c, the foot of the channel between replay hi and FIFO lo, 200 um high, for buffers only
       (``SOUTH_POCKET=200``)
     - 131, 116
     - 74, 56
     - 133, 134
     - 0.440, 0.066; 0.414, 0.067; 0.314, 0.078
   * - A150n: as A150c, the north macros 27.6 um below the core's top instead of 41.4 um (``MACRO_NORTH_BAND``)
     - 73, 63
     - 107, 93
     - 151, 110
     - 0.474, 0.100; 0.459, 0.061; 0.146, 0.056

No trial reached a global route without overflow. Release 1.3 ended its global route with 9 tracks and 6 after the
repairs, in a band 534.5 um high at 46% utilization.

What each trial showed
----------------------

A157. The placer's least feasible density was 0.872 (cell area with padding over the free rows), above the
routability ceiling of 0.80, so the routability passes could swell no cell: the correlator's padding of 3 sites
and the rest's 1 site used all the room. The overflow lay above replay hi's north-east corner (x 1,350 to 1,500,
y 450 to 600, horizontal, 87 and 93 tracks on draws 1 and 2), where the correlator's peak logic and its delay line
(``u_corr_peak.u_delay``) meet the replay macros' top-edge pins, at the north-west mouth under the PN table's
south-west corner (x 450 to 600, y 750 to 1,050) and on the west edge beside replay lo (x 0 to 150, y 300 to 450,
vertical, 22 to 30 tracks). The last came from the pins: the copied west group had been moved to the middle of the
pins that place_pins put on that edge and reached 51 um below the top of replay lo, and the south group reached
over the corners of replay hi and FIFO lo. The pins were fixed in the copy (each group kept within the stretch of edge that faces
its logic and no macro, and the south group, 258.5 um long in release 1.3, spread over its shorter stretch in the
same order); from A157c on, the west edge carried no overflow.

B157. With the north pins over the north-west mouth the overflow under the PN table's corner grew (x 450 to 600, y
900 to 1,050: 167 vertical tracks on draw 3), since the 122 AHB and descriptor nets came down through the mouth
that the correlator's own nets already fill. Draw 3 had 555 tracks.

A157p. Padding 2 and 0 keeps the correlator at about 0.71 of the rest's density (3 and 1: 0.77; the plan's 48%
against 63%: 0.76), and lowered the least feasible density to 0.740. The routability passes then swelled the
crowded places up to the ceiling of 0.80, which every draw reached (``GPL-0079``), and the overflow fell on every
draw (94, 100 and 86 tracks). B157p stopped in the floorplan: its south pin group did not fit the shorter stretch,
which led to the fix of the pins above.

A157c against B157c. With the ceiling at 0.85 and the pins fixed, the channel of 113 um gave 36 and 66 tracks on two
draws and the north pins over the mouth 108 to 157 on all three, again worst under the PN table's corner. The
113 um channel was kept. A157c's draw 1 ended with 660 tracks, 454 of them vertical in the channel between replay
hi and FIFO lo (x 1,350 to 1,650, y 300 to 450), where the placer had packed the peak logic deep into the channel
and all its wires left upward through the channel's mouth.

A150c. At 1.50 to 1 the band is 27 um (6%) higher and the channel between replay hi and FIFO lo 42 um narrower,
so it holds less logic: the channel's overflow fell to 11 to 31 tracks and no draw blew up (114, 50 and 49 tracks).
The rest lay under the PN table's south-west corner (5 to 33 vertical tracks) and above replay hi's north-east
corner (5 to 11 horizontal). 1.50 to 1 was kept.

A150s. Keeping the foot of that channel for buffers did not lower its overflow, which lies higher, at the mouth
(y 300 to 450), and pushed its logic into the band above replay hi's corner (33 horizontal tracks on draw 3).
Not kept.

A150n. Moving the north macros up by 13.8 um lowered draw 1 (63 tracks) and raised draws 2 and 3 (93 and 110),
with the same places crowded. Not kept.

Choice
------

The derivative keeps A150c's settings: 1.50 to 1, the drift-to-FIFO-hi channel at 113 um with the north pins over
it, the north macros 41.4 um below the core's top, padding 2 and 0 and the routability ceiling at 0.85, and draw 3
of that trial (``PLACE_SEED=3``). Its layout in build/compact/flow repeated that draw's global route at the flow's 8
threads: 52 tracks of overflow at global route and 49 after the repairs (12 horizontal, 37 vertical), under the PN
table's south-west corner (7 horizontal, 22 vertical), in the mouth of the channel between replay hi and FIFO lo (11
vertical), above replay hi's north-east corner (5 horizontal) and west of the PN table's corner (4 vertical). The
bar of no overflow before detailed routing is missed; detailed routing cleared these tracks with no violation left
(runs/compact.rst). The picture runs/compact_congestion.png shows the placement with the gcells that stay over
capacity after the repairs.

Not tried: a wider die (1.6 to 1.7), which widens the mouths and lowers the band, against the horizontal overflow
above replay hi; larger keepouts at the PN table's south-west corner; copies of the correlator's peak logic for
each replay macro.

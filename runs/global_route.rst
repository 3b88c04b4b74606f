Global-route overflow
=====================

The plan starts detailed routing only with no overflow. On the scripts of commit 93e9232 the global route ended
with 324 tracks of overflow, 406 after its timing repairs and 475 after the antenna repair, all of which the
detailed route cleared. The congestion reports put it in a few dozen gcells at three places: the mouth of the
north-west region beside the lower-left corner of the PN table, the mouth of the channel between the two replay
macros, and the upper-right corner of replay hi. Every trial below ran from floorplan to antenna repair on the same
synthesized netlist, and was judged on the global route's own report. Overflow counts tracks over the adjusted
capacity (met1 0.45, met2 0.35, met3 and met4 0.10), and every overflowing edge still had free tracks.

First round: cause
------------------

The placer raises the planned density of 0.55 to the uniform density of the free rows (``GPL-0302``: 0.58, 0.63
after its repairs), so a lower ``PLACE_DENSITY`` changes nothing: the trial at 0.50 placed every cell in the same
place. Cells therefore spread evenly, whatever their wiring. The correlator holds 28,300 of the 58,500 cells and
fills the west half of the band and the north-west region. Its adder trees and the fanout of the sample history
need more tracks per cell than the rest of the logic: 768 of the 1,774 net entries on the overflowing edges of the
adopted run are repair buffer nets of the history fanout, 307 are the trees' own nets, and only 82 are clock nets,
so the clock trees are not the cause. The north-west region opens to the band only along its south edge, and the
827 nets that leave it turn east at the PN table's corner.

The overflow does not follow the tree or the netlist as a trend. The trials below moved it between 192 and 1,669
tracks with small changes of placement, and the same scripts had given 137, 279 and 2,009 tracks on earlier
netlists. It sits at the edge of the capacity in a few gcells, so any change of placement moves it.

The antenna stage added 70 to 90 tracks in every trial. It read the routes back from the database and rerouted
the nets that its diodes and repeaters changed in three passes only (``GRT-0752 ... in up to 3 passes``), where the
end of the timing repair reroutes them with the nets around the congestion in up to 50.

First round: trials
-------------------

.. list-table::
   :header-rows: 1

   * - trial
     - global route
     - after timing repair
     - after antenna repair
     - setup func ss, hold func ff at global route (ns)
   * - scripts of 93e9232
     - 324
     - 406
     - 475
     - 0.319, 0.054
   * - ``PLACE_DENSITY`` 0.50
     - 324
     - 406
     - 475
     - identical placement
   * - cell density at most 30% in an 80 um box at each of the three places
     - 236
     - 227
     - 286
     - 0.247, 0.057
   * - routability-driven global placement
     - 556
     - 740
     - 843
     - 0.176, 0.060
   * - PN table in the north-west corner, so that the north region opens to the band on both sides
     - 355
     - 420
     - 519
     - 0.444, 0.066
   * - two free sites beside each correlator cell, one elsewhere
     - 192
     - 78
     - 172
     - 0.234, 0.074
   * - the same with the 30% boxes
     - 233
     - 254
     - 324
     - 0.385, 0.062
   * - three free sites beside each correlator cell
     - 1,669
     - 1,938
     - 2,350
     - 0.332, 0.059
   * - two sites, 200 rounds of the global router
     - 192
     - 78
     - not run
     - unchanged
   * - two sites, none elsewhere
     - 337
     - 264 (antenna repair included)
     - 264
     - 0.316, 0.068
   * - two sites, antenna repair inside the global-route session
     - 192
     - 114 (antenna repair included)
     - 114
     - 0.234, 0.074
   * - the same with the rst_ahb_n constraints (record run of 2a3670f)
     - 221
     - 132 (antenna repair included)
     - 132
     - 0.255 routed, 0.067 routed
   * - the same with a tie cell for each constant input (record run of ec64240, adopted)
     - 179
     - 173 (antenna repair included)
     - 173
     - 0.146 routed, 0.069 routed
   * - ec64240, global route without timing weights (``-critical_nets_percentage 0``)
     - 159
     - 135 (antenna repair included)
     - 135
     - not judged
   * - ec64240, with 20 um alleys free of logic beside the PN table's west edge and replay hi's east edge
     - 393
     - 336 (antenna repair included)
     - 336
     - not judged
   * - 2a3670f, with the PN table turned by 180 degrees
     - 417
     - 383 (antenna repair included)
     - 383
     - 0.201, 0.065

The boxes of lower density moved the overflow down the band instead of removing it. Moving the PN table to the
corner moved the peak to the drift table's corner, where the peak detector's delay line then filled the north
region. Turning the PN table by 180 degrees put its read-port address pins on the edge that faces the north-west
region, and the overflow there rose. Alleys free of logic beside the two macro edges where the overflow runs moved
the logic they displaced into the band, and the overflow rose too. Three free sites beside each correlator cell left too little room for the
rest: the uniform density rose from 0.62 to 0.66.

First round: change
-------------------

``flow/global_place.tcl`` keeps two free sites beside each correlator cell (``PLACE_WIDE_CELLS``,
``PLACE_WIDE_PADDING``) and one beside the others (``PLACE_PADDING``), in place of one for every cell. The antenna
repair moved into the global-route stage, after the timing repair and inside the same incremental session, so
that the nets it changes are rerouted with the rest. The antenna stage now counts what is left and saves the
routes that detailed routing takes as its guides. The run was judged at global route, and the whole flow was then
run to the final views. A later fix for the electrical check (a tie cell for each constant input, in the
detailed-placement stage) moved the placement again; the record run of ec64240 (runs/signoff_record.rst) gave:

::

    [INFO GRT-9010] 154 gcell edges exceed the adjusted capacity by 179 tracks; all have free tracks.
    global route: 1 diodes
    [INFO GRT-9010] 158 gcell edges exceed the adjusted capacity by 173 tracks; all have free tracks.
    antenna: 74 nets left over

.. list-table::
   :header-rows: 1

   * - figure
     - 93e9232
     - adopted
   * - overflow at global route, after its repairs, after antenna repair (tracks)
     - 324, 406, 475
     - 179, 173, 173
   * - uniform placement density
     - 0.63
     - 0.62 (0.58 before padding)
   * - setup func ss, hold func ff, routed, flow's report (ns)
     - 0.346, 0.049
     - 0.146, 0.069
   * - clk_smp insertion at ss, skew (ns)
     - 3.346, 0.445
     - 3.028, 0.372
   * - router violations after detailed route, antenna violations
     - 0, 0
     - 0, 0

The pictures ``runs/congestion.png`` (overflowing gcell edges after the repairs, yellow one track, orange two or
three, red four or more) and ``runs/units.png`` (placement coloured by unit, macros named) are of the adopted run.

Second round: what crosses the hot spots
----------------------------------------

The release run of commit 881c206 (the same layout as the record run of ec64240) was read net by net: each net on
an overflowing gcell edge was traced back through its buffers to the register or port that drives it, and the
nets that leave the north-west region were counted the same way.

- 645 driving signals have loads both inside the north-west region (west of the PN table, above the band) and
  outside it. About 500 are the correlator's own: the I half of the filter (history_i, its sixteen group trees and
  their registers) lies in an L from the region round the PN table's south-west corner into the band under the
  table, so that group trees, their sum and carry registers and the tap signs turn at that corner. About 110 are
  the AHB slave's and the descriptor port's: the 122 north pins stood on the stretch of the north edge over the
  region, the bus side (clk_ahb) sat in the region's north-east corner, and the register side in the band under
  the channel between the two tables, so the crossing of the two halves and the descriptor data ran down the
  table's west edge and turned east at the same corner.
- 258 nets cross the line x = 650 um in the top 115 um of the band, right under that corner; 192 of them are the
  outputs of repair buffers, whose drivers are the group sum and carry registers (77), history_i (34), the tap
  signs (32), descriptor data (28), the AHB register side (about 35) and the filter's I output (23).
- At the replay macros, the nets on the overflowing edges are the correlator's Q half and tap signs above replay
  lo's read port, and at replay hi's north-east corner the peak detector's delay line, both replay read ports and
  the filter outputs.
- Of the overflowing edges, 76% of the horizontal and 93% of the vertical ones lay in gcell columns that hold a
  met4 strap, against 64% of all columns. A strap every 13.57 um (VPWR and VGND alternating, 27.14 um per net)
  brings a stack of vias from met1 to met4 at every rail of its net, and the vertical capacity of such a column
  was 11.9 tracks against 15.0 in a column without one.

- The same holds for horizontal capacity: each stack's met3 metal stood midway between two met3 tracks (the rails
  sit there) and took both, so that horizontal overflow lined up in vertical strings of gcells at the strap
  columns, with 11 to 15 tracks of capacity there against 16 to 20 beside them.
- The overflow left after the changes below sat in the gcells at the macro corners that face the band, where the
  wires turn round the macros.

Second round: trials
--------------------

Each trial ran from floorplan to antenna repair from the synthesized netlist of 881c206, at 8 threads, and was
judged at global route. Since the spread between placement draws of the same scripts (173 to 272 tracks at the
start) was as large as most effects, a change was kept only where it held over two or three draws: draws are the
placer's random seeds, 1 being the flow's. Figures are tracks of overflow at global route and after its repairs
(the antenna repair included), then setup in func at ss and hold in func at ff at global route, in ns. Each row
builds on the row named in its first column.

.. list-table::
   :header-rows: 1

   * - trial
     - draw 1
     - draw 2
     - draw 3
     - setup, hold (draw 1)
   * - scripts of 881c206
     - 179, 173
     - 282, 272
     - 216, 243
     - 0.253, 0.075
   * - north pins over the PN-drift channel (300 um)
     - 568, 568
     -
     -
     - 0.196, 0.068
   * - the filter's I half in a placement region west of the PN table, sized to its share of the free area
     - about 40,000; global route stopped (``GRT-0116``)
     -
     -
     - not timed
   * - annealing after legalisation (``improve_placement``)
     - 209, 170
     -
     -
     - 0.373, 0.073
   * - the same, and global route without timing weights
     - 192, 223
     -
     -
     - 0.358, 0.073
   * - D: north pins over the drift-FIFO hi channel (300 um), with the annealing
     - 178, 139
     - 305, 273
     - 260, 193
     - 0.473, 0.085
   * - D, band above the north macros 27.6 um instead of 41.4
     - 200, 151
     -
     -
     - 0.529, 0.069
   * - D, global placement without timing weights
     - 153, 172
     -
     -
     - 0.464, 0.064
   * - D, routability-driven placement with the density held to 0.70
     - 198, 155
     -
     -
     - 0.426, 0.064
   * - D, north macros' lower edge 0.8 um above the 6.9 um gcell grid
     - 306, 266
     -
     -
     - 0.289, 0.058
   * - PN and drift tables 330 um from the core's west edge, with D
     - 617, 574
     -
     -
     - 0.256, 0.056
   * - PN and drift tables at the core's west edge, with D
     - 957, 1,032
     -
     -
     - 0.131, 0.059
   * - P: met4 straps at 54.28 um per net (one every 27.14 um), on 881c206
     - 196, 93
     - 137, 137
     - 145, 132
     - 0.098, ...
   * - P with straps at 108.56 um per net
     - 135, 93
     -
     -
     - 0.501, ...
   * - P with D
     - 146, 134
     - 118, 92
     - 131, 113
     - 0.397, ...
   * - O: P with each stack's met2 and met3 metal on a routing track (``-ongrid``)
     - 105, 71
     - 121, 109
     - 67, 80
     - 0.317, ...
   * - E: O with D (the scripts of commit 8bb4851)
     - 54, 56
     - 58, 52
     - 85, 66
     - 0.378, ...
   * - K: E with a 30 um square free of cells at each band-side macro corner
     - 28, 21
     - 47, 32
     -
     - 0.307, ...
   * - K with the descriptor pins over the PN-drift channel
     - 173, 210
     - 264, 36
     -
     - 0.541, ...
   * - K with the PN and drift tables 40 um further west
     - 126, 134
     - 62, 70
     -
     - 0.440, ...
   * - K with the AHB pins on 160 um instead of 300
     - 35, 25
     - 56, 30
     -
     - 0.203, ...
   * - the same with 50 passes for the reroute after the repairs
     - 35, 25
     - 56, 30
     -
     - unchanged: the reroute kept to 3 passes
   * - S: K, 160 um, straps 108.56 um per net
     - 29, 14
     - 20, 18
     -
     - 0.474, ...
   * - S with straps 55.2 um apart, centred on gcell edges, one of them beside the PN table's corner
     - 7, 3
     - 38, 28
     -
     - 0.346, ...
   * - S with straps 55.2 um apart, centred in gcells
     - 18, 17
     - 27, 27
     -
     - 0.359, ...
   * - V: S with straps 55.2 um apart on gcell edges, 2.7 gcells from the PN table's corner (adopted, 5a814ff)
     - 11, 9
     - 16, 11
     - 41, 40
     - 0.364, 0.074
   * - V with 50 um squares at the corners
     - 54, 39
     - 17, 10
     - 57, 48
     - 0.473, 0.075
   * - V with straps 110.4 um apart
     - 20, 16
     - 52, 40
     - 51, 75
     - 0.473, 0.065
   * - V with the north macros' lower edge 0.8 um above the gcell grid
     - 33, 32
     - 78, 67
     - 74, 84
     - 0.511, 0.059

An ellipsis marks a hold figure that was not read.

The north pins over the PN-drift channel sent their nets down a 60 um channel, which then overflowed along its
whole length by about 290 tracks; the descriptor pins alone there did no better. Over the 113 um channel between
the drift table and FIFO hi, the AHB and descriptor nets left the north-west corner (its overflow fell from about
110 to 35 tracks on draw 1), and the narrower 160 um stretch took away the overflow at the top of that channel,
where the nets from the pins over the macros had turned down into it. The placement region stopped the other
cells at its edge, where they piled up. Moving the tables west, lowering the band above them or putting their
lower edge on the gcell grid raised the overflow. The annealing shortened the wires by 2.3%.

The grid made the largest difference: the met4 strap pitch and the vias on the tracks together took the three
draws from 173, 272 and 243 to 71, 109 and 80 tracks, and the strap pitch of 55.2 um a further step. The squares
at the macro corners halved what was left. Beyond these, straps further apart, larger squares or a narrower band
were no better over the draws.

Second round: changes
---------------------

- ``flow/power.tcl``: met4 straps 55.2 um apart (110.4 um per net, VPWR and VGND alternating), centred on gcell
  edges and 2.7 gcells from the PN table's south-west corner, in place of one every 13.57 um; the met1-to-met4
  stacks put their met2 and met3 metal on routing tracks. The met5 straps and pins, the rails and the SRAMs' grid
  are unchanged.
- ``flow/macros.tcl``: a 30 um square at each band-side corner of each macro (halo included) has its rows cut
  out, so that it holds no cell and needs no tap.
- ``flow/pins.tcl``: the AHB and descriptor pins stand on a 160 um stretch of the north edge centred on the channel
  between the drift table and FIFO hi (``NORTH_PIN_SPAN``), in place of the stretch over the north-west region.
- ``flow/detail_place.tcl``: annealing after legalisation (``improve_placement``).
- ``flow/eco.tcl``: the slew and load repair on the extracted wires goes round until none is left (at most
  ``ECO_ROUNDS`` rounds, each with its detailed route), and the stage stops if any remain. A whole sign-off of
  2e5d6ed (straps at 54.28 um per net) had failed on one net of a repair buffer that the last detailed route had taken 1.2 mm round the PN
  table's corner for 0.2 mm between its pins (1.10 ns of slew against 0.75); on the same routed database the new
  stage needed two further rounds and left none.

Second round: result
--------------------

The record run of 78043dd (runs/signoff_record2.rst), from a fresh clone, repeated draw 1 of these scripts:

::

    [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
    antenna: 76 nets left over

.. list-table::
   :header-rows: 1

   * - figure
     - ec64240
     - 78043dd
   * - overflow at global route, after its repairs and the antenna repair (tracks)
     - 179, 173
     - 11, 9
   * - router violations after detailed route, antenna violations
     - 0, 0
     - 0, 0
   * - setup func ss, hold func ff, sign-off (ns)
     - 0.307, 0.063
     - 0.444, 0.054
   * - static IR drop, worst rail
     - 0.04%
     - 0.11%
   * - clk_smp insertion at ss, skew (ns)
     - 3.028, 0.372
     - 3.271, 0.359

The nine tracks left lay on single gcell edges above replay lo, at the mouth of the channel between the replay
macros, in the band under the PN table and at the top of the drift-FIFO hi channel.

Third round: what is left
-------------------------

The trials of this round started from the same synthesized netlist and the same three placement draws, at 8
threads. A global route alone takes under two seconds here, so the diagnostics below rerouted the saved database
of the clock-tree repair stage, without timing weights and at 4 threads; their figures differ by a few tracks from
the stage's own, which routes with timing weights before its repairs.

- Grid. With every met4 strap of the core grid and every via of the grid taken out of the database, the three
  draws gave 12, 13 and 22 tracks, against 9, 8 and 30 with them. The grid no longer costs routing room, and the
  straps that stand beside the macro corners were no exception: taking out the pieces of strap within 40 um of a
  band-side corner, 60 um along and beyond it (9 pieces, 417 vias, with every row keeping two straps of each
  net), gave 12, 21 and 29 tracks.
- Margin. With every layer adjustment lowered by 0.05, about 7% more capacity, the draws gave 2, 0 and 8 tracks;
  lowered by 0.10 (met3 and met4 at none, about 15% more), none at all. The crowded places therefore lacked
  about 15% of the room they needed, or had that much more demand than the rest.
- Place. Over the twelve global routes of the first trials below, 40% of the overflowing tracks lay in the mouth
  of the north-west region at the PN table's south-west corner. The rest lay at the drift table's south-east
  corner, at the two corners of the resampler channel (replay hi's north-east and FIFO lo's north-west), and
  among the Q half of the correlator in the band, where each track over sat beside a strap.
- Estimate. The placer's own route estimate (``GPL-0047``) put the top 5% of gcells at 0.97 to 1.00 of the
  horizontal capacity on every draw, with the cells spread evenly.

Third round: trials
-------------------

Figures are tracks of overflow at global route and after its repairs, then setup in func at ss at global route
in ns. Draw 1 is the flow's.

.. list-table::
   :header-rows: 1

   * - trial
     - draw 1
     - draw 2
     - draw 3
     - setup (draw 1)
   * - scripts of ff9e262
     - 11, 9
     - 16, 11
     - 41, 40
     - 0.364
   * - global route without timing weights
     - 8, 5
     - 11, 12
     - 27, 26
     - 0.336
   * - global route of all nets again after the repairs, in place of the update
     - 11, 17
     - 16, 21
     - 41, 53
     - 0.382
   * - cells in and around each overflowing gcell get one more site beside them, legalised, routes updated; up to
       three rounds at each of the two routes
     - 11 (25 after the rounds), 50
     -
     -
     - 0.369
   * - annealing after legalisation with ten times the moves (``improve_placement -effort 10``)
     - 6, 1
     - 55, 32
     - 43, 32
     - 0.430
   * - the same with fifty times the moves
     - 8, 5
     - 14, 7
     - 77, 81
     - 0.533
   * - routability-driven global placement, estimate target 1.0, density at most 0.70
     - 11, 8
     - 25, 19
     - 36, 32
     - 0.575
   * - the same, target 0.85
     - 5, 3
     - 16, 7
     - 31, 17
     - 0.456
   * - the same, target 0.85, and global route without timing weights
     - 3, 5
     - 12, 6
     - 36, 20
     - 0.402
   * - the same, target 0.80, density at most 0.75
     - 10, 4
     - 3, 2
     - 14, 9
     - 0.260
   * - the same, target 0.75, density at most 0.80 (adopted)
     - 9, 6
     - 2, 2
     - 10, 6
     - 0.367

Routing without timing weights, the extra annealing and a second full route moved the overflow between draws
without lowering it on all three. Spreading the cells round each overflowing gcell made it worse: the update that
follows reroutes the moved nets in three passes only, and the rows round the spot grew crowded in turn.
Routability-driven placement lowered it on every draw, and the more the lower the target: at 0.75 the placer
raised its density target from 0.62 to between 0.71 and 0.73 and swelled the cells where its estimate passed the target, so
that the top 5% of gcells fell to 0.80 to 0.85 of the capacity. The tracks left lie at macro corners only.

Third round: change
-------------------

``flow/global_place.tcl`` places with the routability passes on (``-routability_driven``), with the estimate's
target at 0.75 of the capacity (``PLACE_ROUTABILITY_TARGET``) and the density allowed up to 0.80 where cells are
not swollen (``PLACE_ROUTABILITY_MAX_DENSITY``). The padding beside the correlator's cells, the grid, the corner
squares and the pins are unchanged.

Result
------

The record run of c1f3f64 (runs/signoff_record3.rst), from a fresh clone, repeats draw 1 of the adopted scripts
with the clock balance of the routed-design repair (runs/clock_latency.rst), which comes after the global route:

::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    antenna: 85 nets left over

.. list-table::
   :header-rows: 1

   * - figure
     - 78043dd
     - c1f3f64
   * - overflow at global route, after its repairs and the antenna repair (tracks)
     - 11, 9
     - 9, 6
   * - the same scripts on placement draws 2 and 3
     - 16, 11 and 41, 40
     - 2, 2 and 10, 6
   * - router violations after detailed route, antenna violations
     - 0, 0
     - 0, 0
   * - setup func ss, hold func ff, sign-off (ns)
     - 0.444, 0.054
     - 0.427, 0.038
   * - standard-cell area (um2), wire length (m)
     - 839,508, 3.60
     - 857,287, 3.61
   * - static IR drop, worst rail
     - 0.11%
     - 0.07%
   * - clk_smp insertion at ss, skew (ns)
     - 3.271, 0.359
     - 3.165, 0.348

The swollen placement cost 17,800 um2 of cells (2.1%): 365 more buffers from the repairs, 532 more clock buffers
and resized adders. The pictures ``runs/congestion.png`` and ``runs/units.png`` are of this run. The six tracks left
lie on single gcell edges at four macro corners: the drift table's south-east corner, FIFO lo's north-west corner,
replay hi's north-east corner and the PN table's south-west corner.

Not met
-------

The plan's rule is still not met: 6 tracks of overflow remain after the repairs on 6 gcell edges, 9 at global
route, which detailed routing clears in its first passes. Over the three draws the worst is now 10 tracks, from 41.
What is left sits where wires turn round the macros beside their halos, where no cell stands and the routability
passes have nothing to swell, and the margin test above puts the shortfall of the crowded places at up to 15% of
their capacity. The die cannot grow under the outline goal, signals stay on met1 to met4, and the layer adjustments
were not lowered, because that removes the reported overflow without adding room. The item stays open with this
figure.

Global-route overflow
=====================

The plan starts detailed routing only with no overflow. On the scripts of commit 93e9232 the global route ended
with 324 tracks of overflow, 406 after its timing repairs and 475 after the antenna repair, all of which the
detailed route cleared. The congestion reports put it in a few dozen gcells at three places: the mouth of the
north-west region beside the lower-left corner of the PN table, the mouth of the channel between the two replay
macros, and the upper-right corner of replay hi. Every trial below ran from floorplan to antenna repair on the same
synthesized netlist, and was judged on the global route's own report. Overflow counts tracks over the adjusted
capacity (met1 0.45, met2 0.35, met3 and met4 0.10), and every overflowing edge still had free tracks.

Cause
-----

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

Trials
------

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

Change
------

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

Not met
-------

The plan's rule is not met: 173 tracks of overflow remain on 158 gcell edges, most of them one track, along the PN
table's west edge, in the correlator's part of the band and at the mouths of the replay macros. Detailed routing clears them in its
first passes. The die cannot grow for them under the outline goal. The attempts above that aimed at the cause
(lower density at the three places, the north region opened on both sides, the PN table's pins turned away from the
region, alleys beside the macro edges, more room beside the correlator's cells) each moved or reduced the overflow
without removing it. The
layer adjustments were not lowered, because that removes the reported overflow without adding room.

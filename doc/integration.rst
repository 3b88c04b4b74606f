Alyssum-SYNC integration notes
==============================

``alyssum_sync`` is delivered as one flat hard block in sky130hd with six SRAM macros inside. The hub chip places
two copies, one for each return carrier, with the converter interface to the west of each copy and the equalizer
and FEC decoder to the east. This note gives what the chip integrator needs to place, connect, time and test the
copies. Word formats, the register map and the behaviour at the ports are in the specification and in the
Alyssum-SYNC interface document.

All figures below are from the record run of commit c1f3f64 (runs/signoff_record3.rst) and the hand-off views
made from the same build. Release 1.2 (commit c999f53, runs/release.rst) has this layout. Releases 1.1 (commit
826898f) and 1.0 (commit 881c206) had earlier layouts with the same outline; 1.0 also had other pin positions on the
north edge.

Release 1.9
-----------

Release 1.9 is release 1.8 with the late judgement of queued descriptors extended to every state of the correlator,
laid out anew in the same slot with release 1.8's settings and signed off as ``alyssum_sync_compact_peak``; it
replaces release 1.8 for every top. ``make compact-peak-handoff`` writes its views into ``build/compact_peak/handoff``
under the same file names as release 1.8's. Figures below are from its release run (runs/release.rst, Release 1.9;
runs/release19.rst).

What stays the same for the top: the ports, their directions and budgets, the pin shapes, pin order and outline of
release 1.5 (frozen against its routed DEF), the six macros at release 1.5's places, the met5 supply straps, every
clock, mode and port budget, the register map and PEAK, and the headers, sequence numbers and their order.

What differs at the ports: a descriptor that the correlator would answer late is marked in every state of the
correlator, not only while it holds a search. A late descriptor taken with the block idle therefore has its miss
header counted at the 10th ``clk_smp`` edge after its take at m = 1 (the 47th in release 1.8), and one with the
minimum lead is searched whatever late descriptors were queued ahead of it (doc/plan.rst, Descriptor, and Register
map, Event counters). With the block idle and ``smp_valid`` high in every cycle, the same descriptors are answered
late as in release 1.8; while ``smp_valid`` is low, a descriptor whose warm-up point lies within 48 sample cycles of
the filter input may be answered late where release 1.8 would have searched it.

What differs in the layout:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.9
     - release 1.8
   * - masks
     - new base layers and metals below met5
     - as released
   * - cells
     - 59,269 synthesized; 71,309 placed besides taps, decap and fill, hold buffers and spare cells among them
     - 58,382 synthesized; 70,905 placed
   * - scan chains
     - 11,510 flip-flops in chains of 1,438 or 1,439 with 7 lockup latches, in a new order; release 1.9's
       ``alyssum_sync_scan.json`` must be used
     - the same counts in release 1.8's order
   * - scan_clk skew in shift mode over all sinks, ss / tt / ff
     - 0.551 / 0.252 / 0.149 ns
     - 0.467 / 0.185 / 0.127 ns
   * - hold buffers in the final netlist
     - 216 cells, 1,363.8 um2, 0.16% of 839,291.2 um2
     - 254 cells, 1,391.3 um2, 0.16% of 851,226.4 um2
   * - spare cells
     - 975 in 75 groups at new places (runs/compact_peak_spares.csv)
     - 962 in 74 groups
   * - timing views
     - its own Liberty, netlists and SPEF
     - as released

Insertion delay and skew of each domain, functional mode (ns), from ``make compact-peak-checks``: ``clk_smp`` 3.021,
0.520 / 1.673, 0.252 / 1.119, 0.149 at ss / tt / ff; ``clk_fec`` 1.167, 0.056 at ss; ``clk_ahb`` 1.178, 0.129 at
ss. Sign-off reads the worst setup at func ss as 0.236 ns and the worst hold, at func ff and shift ff, as 0.067 ns
(from ``ahb_hwdata`` into the bus side's write-data register), with the removal of ``rst_ahb_n``'s synchronizer at
0.123 ns at ff. The block's static IR drop is 0.12% (2.17 mV) on VPWR, so the top may add up to 1.88% at the block's
met5 pins.

Release 1.8
-----------

Release 1.8 is release 1.7's respin with the RTL mended in three places and laid out anew in the same slot, signed off
as ``alyssum_sync_compact_peak``; it replaced release 1.7 for every top, and release 1.9 replaces it. ``make
compact-peak-handoff`` writes its views into ``build/compact_peak/handoff`` under the same file names as release 1.7's.
Figures below are from its release run (runs/release.rst, Release 1.8; runs/release18.rst).

What stays the same for the top: the ports, their directions and budgets, the pin shapes, pin order and outline of
release 1.5 (frozen against its routed DEF), the six macros at release 1.5's places, the met5 supply straps, every
clock, mode and port budget, the register map and PEAK.

What differs at the ports:

- a descriptor that will certainly be late is answered two cycles after the correlator takes it, and the next
  search no longer waits for a tap expansion behind it (doc/plan.rst, Descriptor); headers, sequence numbers and
  their order are as before;
- a found burst whose setup waits for the one before may start up to 16 preamble symbols late, so bursts back to
  back on air are delivered whole; the symbols delivered and the header are the same (doc/plan.rst, Burst order);
- bit 28 of a symbol word marks the lane offset's wrap from 0 to 3 where SPS mod 4 is 2 or more, not each step down
  (doc/plan.rst, symbol word).

What differs in the layout:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.8
     - release 1.7
   * - masks
     - new base layers and metals below met5
     - as released
   * - cells
     - 58,382 synthesized; 70,905 in the layout with taps, fill, hold buffers and spare cells
     - 55,044 synthesized; 68,080 in the layout
   * - scan chains
     - 11,510 flip-flops in chains of 1,438 or 1,439 with 7 lockup latches; release 1.8's ``alyssum_sync_scan.json``
       must be used
     - 11,478 flip-flops in chains of 1,434 or 1,435
   * - scan_clk skew in shift mode over all sinks, ss / tt / ff
     - 0.467 / 0.185 / 0.127 ns
     - 1.947 / 1.104 / 0.743 ns
   * - hold buffers in the final netlist
     - 254 cells, 1,391.3 um2, 0.16% of 851,226.4 um2
     - 300 cells, 0.26%
   * - spare cells
     - 962 in 74 groups at new places (runs/compact_peak_spares.csv)
     - 962 in 74 groups
   * - timing views
     - its own Liberty, netlists and SPEF
     - as released

Insertion delay and skew of each domain, functional mode (ns), from ``make compact-peak-checks``: ``clk_smp`` 3.114,
0.343 / 1.723, 0.185 / 1.152, 0.127 at ss / tt / ff; ``clk_fec`` 1.247, 0.106 at ss; ``clk_ahb`` 1.397, 0.117 at ss.
Sign-off reads the worst setup at func ss as 0.297 ns and the worst hold, at
func ff, as 0.063 ns, with the removal of ``rst_ahb_n``'s synchronizer at 0.047 ns there. The block's static IR drop is
0.12% (2.08 mV) on VPWR, so the top may add up to 1.88% at the block's met5 pins.

Compact derivative respun with PEAK
-----------------------------------

Release 1.7 respins the compact derivative with release 1.6's function: release 1.3's RTL with the PEAK register at
0x040 (doc/plan.rst, sections PEAK register and Compact derivative respun; doc/interface.rst, section PEAK),
synthesized anew and laid out in new base layers in release 1.5's slot. It is signed off as
``alyssum_sync_compact_peak`` and replaces, for a top that needs PEAK, release 1.6's metal-only change, which is kept
as released and is not signed off. ``make compact-peak-handoff`` writes the respin's views into
``build/compact_peak/handoff`` under release 1.5's file names (GDS, abstract LEF, timing and layout netlists, SPEF of
three RC corners, Liberty and plain SDC of each mode and corner, the scan chain description), runs their checks with
their broken inputs and release 1.6's bench on the timing netlist, and adds the spare-cell list
``alyssum_sync_spares.csv``, checked against the routed DEF with a broken copy that must fail. ``make
compact-peak-masks`` writes the mask comparison against release 1.5's GDS (``alyssum_sync_masks.csv``). Figures below
are from the release run's build and sign-off at 276215b; the mask comparison and the picture were made from a copy
of that build (runs/compact_peak.rst, runs/release.rst, Release 1.7).

What stays the same for the top:

- release 1.6's function at every port and register, cycle for cycle, PEAK included, with its read timing and no
  reset (doc/interface.rst, section PEAK);
- the ports, their directions and budgets, the pin shapes, pin order and outline of release 1.5 (2,133.02 x
  1,406.24 um): the 244 signal pins are copied from release 1.5's routed DEF, and sign-off's [frozen] check holds
  ports, pins, pin order and outline against it;
- the six macros at release 1.5's places;
- the met5 supply straps and via4: the mask comparison finds met5 (drawing, pin and label) and via4 unchanged, and
  the met2 and met3 pin shapes of the signal pins unchanged;
- every clock, mode, port budget and target of the derivative, with the scan ports and the shift at 25 MHz.

What differs:

.. list-table::
   :header-rows: 1

   * - item
     - respin, release 1.7
     - derivative, release 1.5
   * - masks
     - new: diff, poly, licon1, li1, mcon, met1 to met4 and via to via3, nwell, nsdm, psdm and npc differ (23 of the
       52 layers in the GDS differ, pins and markers counted); tap and hvtp, via4 and met5 are unchanged
     - as released
   * - cells
     - 55,044 synthesized; 68,080 in the layout with taps, fill, hold buffers and spare cells
     - 54,804 synthesized, 67,937 in the layout
   * - scan chains
     - 11,478 flip-flops, the 16 capture flip-flops of PEAK among them, in chains of 1,434 or 1,435 with 7 lockup
       latches, in another order; the respin's ``alyssum_sync_scan.json`` must be used
     - 11,462 flip-flops in chains of 1,432 or 1,433, 7 lockup latches
   * - hold buffers in the final netlist
     - 300 cells, 2,200.9 um2, 0.26% of 850,897.3 um2
     - 289 cells, 1,625 um2, 0.19% of 853,271 um2
   * - spare cells
     - 962 in 74 groups, each group with a ``buf_4``; 15 groups stand among the flip-flops of the register side and
       of the peak unit's search control and result stage on an 85 um pitch (``alyssum_sync_spares.csv``)
     - 816 in 68 groups on a 170 um grid
   * - timing views
     - the respin's own Liberty, netlists and SPEF
     - as released

Insertion delay and skew of each domain, functional mode, extracted parasitics (ns), from ``make compact-peak-checks``
of the same build:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - respin: insertion, skew
     - derivative, release 1.5: insertion, skew
   * - ``clk_smp``
     - ss / tt / ff
     - 2.991, 0.331 / 1.652, 0.202 / 1.107, 0.145
     - 3.007, 0.457 / 1.670, 0.226 / 1.120, 0.157
   * - ``clk_fec``
     - ss / tt / ff
     - 1.251, 0.100 / 0.699, 0.064 / 0.472, 0.045
     - 1.359, 0.204 / 0.748, 0.111 / 0.500, 0.075
   * - ``clk_ahb``
     - ss / tt / ff
     - 1.209, 0.076 / 0.662, 0.051 / 0.441, 0.038
     - 1.206, 0.081 / 0.675, 0.057 / 0.461, 0.045

Worst slack of the block by the flow's final timing, setup / hold in ns: func 0.193 / 0.264 at ss, 3.766 / 0.153 at
tt and 4.345 / 0.069 at ff; shift 14.661 / 0.395, 16.596 / 0.201 and 17.376 / 0.107 (release 1.5: func ss 0.393 /
0.294, func ff 4.456 / 0.073). Sign-off, which counts the port budgets
from the mean clock arrival, reads the worst setup at func ss as 0.291 ns and the worst hold, at func ff, as 0.071
ns (release 1.5: 0.446 and 0.047 ns). The block's static IR drop is 0.10% (1.86 mV) on VPWR, so the top may add up to
1.89% at the block's met5 pins.

Spare cells. ``alyssum_sync_spares.csv`` has the columns of release 1.5's list; runs/compact_peak_spares.csv is the
respin's list, written by flow/spare_list.py from the routed DEF and checked against the build by ``make
compact-peak-handoff``. A group holds release 1.5's cells and a ``buf_4`` for hops of a few hundred um. A metal-only
fix of the respin changes its GDS, netlists, SPEF and timing views but not its outline, pins or supply straps.

PEAK change on the compact derivative
-------------------------------------

Release 1.6 adds the read-only register PEAK at 0x040 to the compact derivative (doc/plan.rst, section PEAK
register; doc/interface.rst, section PEAK) by a metal-only change of release 1.5's routed layout: spare cells'
inputs move from their tie cells to logic nets, their outputs drive new nets, and 32 input pins of the register
side's read-value cells move to spare outputs. The changed derivative is not signed off. Its new wires break the
slew limit of the constraints at the slow corner and five read paths of PEAK miss setup there, because the spare
cells near the peak unit cannot carry its 32 bits within the slew limit (runs/compact_eco.rst). A top that needs a
signed-off block keeps release 1.5's derivative, whose base masks the change shares. ``make peak-handoff`` writes the
changed derivative's views into ``build/compact_eco/handoff`` under release 1.5's file names, with the lists below.
The lists and figures are from the release run in a fresh clone of f59717d (runs/release.rst, Release 1.6).

What stays the same for the top:

- every cell, its place and orientation, with taps, fill and decap cells, so the base masks; the mask comparison of
  release 1.5's and the change's GDS finds no base or grid layer changed;
- the ports, pin shapes, pin order, outline, the met5 supply straps and via4, held by sign-off's frozen check
  against release 1.5's routed layout;
- the scan chains and their description: the 16 flip-flops of PEAK are on no chain;
- every port budget, clock and mode.

What differs:

.. list-table::
   :header-rows: 1

   * - item
     - with the PEAK change
     - release 1.5's derivative
   * - masks
     - mcon, met1, via, met2, via2, met3, via3 and met4 (``alyssum_sync_masks.csv``)
     - as released
   * - spare cells
     - 228 used (``alyssum_sync_used_spares.csv``), 588 free (``alyssum_sync_free_spares.csv``)
     - 816 free
   * - moved pins
     - 32 input pins of existing cells (``alyssum_sync_moved_pins.csv``)
     - none
   * - scan coverage
     - the 16 capture flip-flops of the window maximum, non-scan spare cells, are neither controlled nor observed in
       scan: 16 of 11,478 registers (0.14%)
     - every flip-flop on a chain
   * - timing views
     - the change's own Liberty, netlists and SPEF; setup at func ss misses, see runs/compact_eco.rst
     - as released

Compact derivative
------------------

Release 1.5 adds a compact derivative of the base grade for a hub chip that needs a smaller slot for each of its two
copies: release 1.3's RTL at 80 MHz, laid out anew in a die of 2,133.02 x 1,406.24 um (2,999,538 um2) with spare
cells for later metal-only fixes (doc/plan.rst, section Compact derivative). Release 1.3 stays as it is. ``make
compact-handoff`` writes the derivative's views into ``build/compact/handoff`` under the same file names as release
1.3's (GDS, abstract LEF, timing and layout netlists, SPEF of three RC corners, Liberty and plain SDC of each mode and
corner, scan chain description), runs their checks with their broken inputs and release 1.3's bench on the timing
netlist, and adds the spare-cell list ``alyssum_sync_spares.csv``. Figures below are from the derivative's build of
commit b5dda95 and its sign-off record run (runs/compact.rst).

What stays the same for the top:

- the ports, their directions, the neighbours' port delays and the timing budgets of every port and clock;
- every port on the same edge as in release 1.3, and the pins of each edge in the same order, with the same shapes
  and layers (met3 on the west and east edges, met2 on the north and south edges). Sign-off's [frozen] check holds
  ports and pin order to release 1.3's routed layout;
- the met5 supply straps of ``VPWR`` and ``VGND`` at release 1.3's pitch of 27.2 um per net and at the same offset
  from the die's lower-left corner (the first at 46.24 um), and the met4 straps at 110.4 um per net from 89.7 um;
- eight scan chains of 1,432 or 1,433 flops between the same ``scan_in`` and ``scan_out`` ports, shifted by
  ``scan_clk`` at 25 MHz.

What differs:

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
     - release 1.3
   * - outline
     - 2,133.02 x 1,406.24 um, 1.52 to 1
     - 2,265.50 x 1,455.20 um, 1.56 to 1
   * - west pins (67, from the south-west corner)
     - 469.54 to 949.62 um
     - the same
   * - east pins (36)
     - 667.42 to 864.62 um
     - 736.10 to 933.30 um
   * - north pins (122, from the west edge)
     - 1,486.95 to 1,646.11 um, the same spacing
     - 1,619.43 to 1,778.59 um
   * - south pins (19, from the west edge)
     - 1,476.83 to 1,587.23 um, closer together (at least two met2 tracks apart)
     - 1,476.83 to 1,735.35 um
   * - met5 straps across the die, met4 straps
     - 98, 41
     - 102, 42
   * - scan chains
     - other flops in another order, 7 lockup latches; the derivative's ``alyssum_sync_scan.json`` must be used
     - release 1.3's order, 6 lockup latches
   * - hold buffers in the final netlist
     - 289 cells, 1,625 um2, 0.19% of 853,271 um2
     - 469 cells, 3,363 um2, 0.39% of 857,713 um2
   * - spare cells
     - 816 in 68 groups, listed in ``alyssum_sync_spares.csv``
     - none

Insertion delay and skew of each domain, functional mode, extracted parasitics (ns), from the hand-off reports:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - compact derivative: insertion, skew
     - release 1.3: insertion, skew
   * - ``clk_smp``
     - ss / tt / ff
     - 3.007, 0.457 / 1.670, 0.226 / 1.120, 0.157
     - 3.166, 0.348 / 1.753, 0.192 / 1.175, 0.138
   * - ``clk_fec``
     - ss / tt / ff
     - 1.359, 0.204 / 0.748, 0.111 / 0.500, 0.075
     - 1.210, 0.102 / 0.672, 0.061 / 0.455, 0.047
   * - ``clk_ahb``
     - ss / tt / ff
     - 1.206, 0.081 / 0.675, 0.057 / 0.461, 0.045
     - 1.167, 0.101 / 0.642, 0.057 / 0.432, 0.040

Worst slack of the block itself, by the hand-off report (the flow's timing, one session a corner), setup / hold in
ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - compact derivative
     - release 1.3
   * - func
     - ss
     - 0.393 / 0.294
     - 0.272 / 0.244
   * - func
     - tt
     - 4.023 / 0.158
     - 4.009 / 0.087
   * - func
     - ff
     - 4.456 / 0.073
     - 4.451 / 0.025
   * - shift
     - ss
     - 15.934 / 0.368
     - 13.371 / 0.369
   * - shift
     - tt
     - 17.082 / 0.174
     - 15.891 / 0.192
   * - shift
     - ff
     - 17.586 / 0.083
     - 16.922 / 0.102

Sign-off counts the port budgets from the mean clock arrival and reads the derivative's worst setup at func ss as
0.446 ns and its worst hold, at func ff, as 0.047 ns (release 1.3: 0.427 and 0.032 ns). The worst hold paths at
func ff start at the descriptor and AHB inputs (``desc_valid``, 0.073 ns by the flow); in shift mode the worst is
the logic-free hop from ``u_smp_input.decim_i[19]`` into the matched filter's sample history, 0.083 ns at ff. The
block's static IR drop is 0.10% (1.88 mV) on its worst rail, so the top may add up to 1.89% at the block's met5
pins.

Spare cells. ``alyssum_sync_spares.csv`` lists each spare cell with its cell, the lower-left corner of its place in
um, its orientation, its domain and its group; runs/compact_spares.csv is the list of release 1.5's layout, written by
flow/spare_list.py from the routed DEF of its release run and checked against the build by ``make compact-handoff``. A group holds a tie cell (``conb_1``), two ``inv_2``, two ``nand2_2``,
two ``nor2_2``, an ``a21oi_2``, an ``o21ai_2``, a ``mux2_2`` and two non-scan ``dfxtp_1`` flip-flops. Every input is
tied low to the group's tie cell and every output is open; the flip-flops are on their domain's clock tree (122 on
``clk_smp``, 12 on ``clk_fec``, 2 on ``clk_ahb``). A metal-only fix of the block changes its GDS, netlists, SPEF and
timing views but not its outline, pins or supply straps.

84 MHz grade
------------

Release 1.4 adds a second grade of the block for a converter at 336 MS/s: ``clk_smp`` at 84.0 MHz (11.904 ns)
with release 1.3's RTL, laid out anew in release 1.3's slot (runs/grade84_budget.rst). The top places either grade
in the same place and picks it by the converter it serves. Release 1.3 stays the base grade. ``make
grade84-handoff`` writes the grade's views into ``build/grade84/handoff`` under the same file names as release
1.3's, and runs their checks, the slot check against release 1.3's abstract and the grade's bench on its timing
netlist.

What stays the same for the top:

- the outline (2,265.5 x 1,455.2 um), the ports, their directions and the neighbours' port delays;
- the 244 signal pins with their shapes, layers and order, copied from release 1.3's layout, and the met5 supply
  stripes of ``VPWR`` and ``VGND``. The slot check compares the two abstracts and finds the same size, the same 246
  pins and the same 414 pin shapes;
- eight scan chains of 1,432 or 1,433 flops between the same ``scan_in`` and ``scan_out`` ports, shifted by
  ``scan_clk`` at 25 MHz.

What differs:

.. list-table::
   :header-rows: 1

   * - item
     - 84 MHz grade
     - release 1.3
   * - ``clk_smp`` in the SDC and timing views
     - 11.904 ns, setup uncertainty 0.357 ns
     - 12.5 ns, 0.375 ns
   * - GDS, netlists, SPEF, Liberty and SDC of each mode and corner
     - the grade's own
     - release 1.3's
   * - scan chains
     - other flops in another order, 6 lockup latches in other places; the grade's ``alyssum_sync_scan.json``
       must be used
     - release 1.3's order
   * - hold buffers in the final netlist
     - 258 cells, 1,949 um2, 0.23% of 843,189 um2
     - 469 cells, 3,363 um2, 0.39% of 857,713 um2

Insertion delay and skew of each domain, functional mode, extracted parasitics (ns), from the hand-off reports:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - 84 MHz grade: insertion, skew
     - release 1.3: insertion, skew
   * - ``clk_smp``
     - ss / tt / ff
     - 3.089, 0.305 / 1.710, 0.172 / 1.146, 0.122
     - 3.166, 0.348 / 1.753, 0.192 / 1.175, 0.138
   * - ``clk_fec``
     - ss / tt / ff
     - 1.195, 0.098 / 0.674, 0.064 / 0.461, 0.048
     - 1.210, 0.102 / 0.672, 0.061 / 0.455, 0.047
   * - ``clk_ahb``
     - ss / tt / ff
     - 1.234, 0.132 / 0.690, 0.074 / 0.468, 0.047
     - 1.167, 0.101 / 0.642, 0.057 / 0.432, 0.040

Worst slack of the block itself, by the hand-off report (the flow's timing, one session a corner), setup / hold in
ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - 84 MHz grade
     - release 1.3
   * - func
     - ss
     - 0.206 / 0.285
     - 0.272 / 0.244
   * - func
     - tt
     - 3.549 / 0.131
     - 4.009 / 0.087
   * - func
     - ff
     - 3.944 / 0.052
     - 4.451 / 0.025
   * - shift
     - ss
     - 15.162 / 0.422
     - 13.371 / 0.369
   * - shift
     - tt
     - 16.862 / 0.193
     - 15.891 / 0.192
   * - shift
     - ff
     - 17.549 / 0.086
     - 16.922 / 0.102

Sign-off counts the port budgets from the mean clock arrival and reads the grade's worst setup at func ss as
0.394 ns and its worst hold, at func ff, as 0.058 ns (release 1.3: 0.427 and 0.032 ns). The grade's worst hold
paths at func ff start at the AHB write data inputs (``ahb_hwdata[17]``, 0.052 ns by the flow), and its descriptor
inputs hold with 0.088 ns or more (``desc_data[11]``), where release 1.3's worst hold, 0.025 ns by the flow and
0.032 ns by sign-off, is on ``desc_data[21]``. In shift mode the worst hold is on the logic-free hop from
``u_corr_mf.filter_index[2]`` to ``u_corr_peak.align_index[2]``, 0.086 ns at ff. These figures are from the grade's
build of commit dc97fc4 (runs/grade84.rst).

Release 1.3
-----------

Release 1.3 adds the counter clear (CTRL.CLEAR_COUNTS) and makes HEADERS, MISSES and ABORTS hold at 0xFFFF. It is a
functional ECO on release 1.2's routed database (runs/eco_counters.rst), so for the top nothing changes at the
block's edge: ports, pin shapes and their order, outline, power grid, abstract LEF and clock tree are those of
release 1.2, and the abstract written from the ECO's database is byte for byte the same file. Inside, 191 cells are
added and 98 removed in the register block, and no other cell moved.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3 against 1.2
   * - GDS, both netlists, SPEF
     - new: the ECO's cells and the rerouted nets
   * - Liberty and SDC of each mode and corner
     - written again from the ECO's database. In func mode the ports' setup and hold arcs move by 19 ps at most
       at ss, 10 ps at tt and 6 ps at ff (the largest on ``desc_data[5]`` and ``desc_data[3]``), and clk_smp's
       minimum period at ff by 35 ps; in shift mode scan_clk's minimum period moves by up to 54 ps (ss), and some
       output arcs come with tables of another shape. No ECO cell is on a port path
   * - scan chain description
     - same flops in the same order on all eight chains; one chain passes two more buffers, on the command
       address bit that the new logic also reads
   * - abstract LEF
     - unchanged

``make eco-handoff`` writes release 1.3's views into ``build/eco/handoff`` and runs their checks and the patched
bench on its timing netlist; ``make handoff`` still writes release 1.2's views into ``build/handoff``. On the build
of the ECO's sign-off record run (commit 715b5c3, runs/eco_counters.rst), which also wrote the views compared
above, ``make handoff-check`` reproduced the block's worst setup and hold slack in all six scenes, each of the
three broken inputs of ``make handoff-check-bad`` failed as it must, and the twelve patched bench runs passed on the
timing netlist. The block's figures for the top move as follows in that run: worst setup at func ss 0.427 ns as
before, worst hold at func ff 0.032 ns against 0.038 ns, on the same ``desc_data[21]`` input path, whose capture
clock arrives 5 ps later, and clk_smp insertion 3.166 ns at ss against 3.165 ns. Hold buffers and IR drop are
unchanged. Software that reads the counters once per frame can clear them after each read; in release 1.2 it had to
subtract modulo 65,536.

Views
-----

``make handoff`` takes the final routed design from ``FINAL_DIR`` (``build/flow/final`` by default) and writes the
views into ``HANDOFF_DIR`` (``build/handoff`` by default). Each step fails if the view that it writes is missing or
empty. A rebuilt final design gives new views with the same make call.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``alyssum_sync.gds``
     - layout of the routed block with the kit's cell layouts and the SRAM layouts; pin shapes are on the pin and
       on the drawing datatype of their layer
   * - ``alyssum_sync.lef``
     - abstract: outline, signal pins with their antenna data, power pins on met4 and met5, and every layer from
       the wells to met5 obstructed over the whole outline
   * - ``alyssum_sync_lvs.v``
     - routed netlist for LVS: every cell of the layout, the tap, fill and antenna diode cells included, with the
       ``VPWR`` and ``VGND`` connections of every cell and macro and the two supplies as ports
   * - ``alyssum_sync.v``
     - routed netlist for timing and simulation: the same netlist without the tap, fill and decap cells, and
       without supply connections; the antenna diodes stay as loads
   * - ``alyssum_sync_max.spef``, ``alyssum_sync_nom.spef``, ``alyssum_sync_min.spef``
     - parasitics extracted with the kit's maximum, nominal and minimum rules, used with the ss, tt and ff
       corners in that order
   * - ``alyssum_sync_<mode>_<corner>.sdc``
     - plain constraints of the functional (``func``) and scan shift (``shift``) modes, one file for each of the
       three corners (see Constraints)
   * - ``alyssum_sync_<mode>_<corner>.lib``
     - timing views of both modes at the three corners, library ``alyssum_sync_<mode>_<corner>``, cell
       ``alyssum_sync``
   * - ``report.txt``
     - insertion delay and skew per clock and corner, hold-buffer area, and worst setup and hold slack per mode and
       corner

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.

Both netlists are written by the router from the routed DEF. The timing netlist keeps the 73 antenna diodes, which
the SPEF files name: left out, they made the scan clock reach the reference register of the port budgets 6 ps
early at ss.

Each timing view is written in a session that has only its own corner loaded, with propagated clocks and the
corner's parasitics. With several corners loaded, every view would take the slow corner's clock-to-output. The
views are written from the hand-off constraints of their mode and corner without the ``set_driving_cell`` lines,
because the model would otherwise count the port driver into every arc. The top's own drivers and wires therefore
add to the views' figures. The SRAMs are timed from their typical view at every corner.

Constraints
-----------

The hand-off constraints are plain SDC. They hold no ``source``, procedure, loop, variable or expression, every
delay is a number, and every exception names its ports, pins, cells and clocks in full (``get_ports {a b c}``).
A timer reads them with the timing netlist, the kit's Liberty of the corner, the SRAM Liberty and the corner's
SPEF, and needs nothing else. The reasons for the exceptions are given beside them in the project's constraints
(``constraints/crossings.sdc``, ``resets.sdc``, ``other_mode.sdc`` and ``scan_hops.sdc``).

The port budgets of the block count from the mean clock arrival at its registers (see Clocks). That arrival
differs by corner, clk_smp by about 2 ns between ss and ff, so each mode has one file for each corner. Each file is
written by a timer that loads the routed design with that corner's Liberty and parasitics and reads the project's
constraints of the mode. The project's constraints give every port delay against the clock pin of the register
nearest the mean arrival. The timer counts such a delay from that pin's late arrival for a maximum delay and from
its early arrival for a minimum delay, so the hand-off file gives the external delay plus that arrival for an
input, and the external delay minus it for an output. ``set_clock_latency`` cannot stand in for this, because the
clocks are propagated, which makes a network latency void, and a source latency moves the launching and the
capturing edges alike.

.. list-table:: Register clock arrival folded into the port delays (ns, early and late)
   :header-rows: 1

   * - corner
     - clk_smp
     - clk_fec
     - clk_ahb
     - scan_clk (shift mode)
   * - ss_100C_1v60
     - 3.005, 3.323
     - 1.149, 1.271
     - 1.107, 1.225
     - 6.035, 6.673
   * - tt_025C_1v80
     - 1.664, 1.840
     - 0.639, 0.707
     - 0.611, 0.676
     - 3.293, 3.640
   * - ff_n40C_1v95
     - 1.116, 1.234
     - 0.432, 0.478
     - 0.413, 0.457
     - 2.177, 2.406

For example, the sample inputs at ss get ``set_input_delay -max`` 5.0 + 3.323 = 8.323 ns, and ``sym_data`` at
ss gets ``set_output_delay -max`` 5.4 - 1.271 = 4.129 ns.

Checks
------

``make handoff-check`` runs three checks:

- every hand-off constraint file is read for plain commands, full names and numbers only;
- every timing view is read back by OpenSTA and its pins are compared with the ports of the timing netlist;
- for each mode and corner, a fresh OpenSTA session reads only the timing netlist, the kit's Liberty of the
  corner, the SRAM Liberty, the corner's SPEF and the hand-off constraints, and reports worst setup and hold
  slack. These are compared with the block's own figures, read by the same timer in a fresh session for each mode
  and corner on the timing netlist and the corner's SPEF with the project's constraints, so that the comparison
  measures what the plain constraints change. The router's timer reads the same files up to 7 ps apart on hold
  (shift mode, ss), and sign-off's own figures differ again (see Clocks); those differences are between timers,
  not between the views and the block.

The timing comparison passes when worst setup slack is within 2% of the shortest clock period of the mode and
worst hold slack within 5 ps. The shortest period is that of clk_fec (11.904 ns, so 0.238 ns) in the functional
mode and that of scan_clk (40 ns, so 0.8 ns) in the shift mode. A missing figure, a missing reference row or a line
of the reference that does not parse fails the check.

.. list-table:: Worst slack from the hand-off views against the block's own figures (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup, hand-off
     - setup, block
     - hold, hand-off
     - hold, block
   * - func
     - ss_100C_1v60
     - 0.272
     - 0.272
     - 0.260
     - 0.260
   * - func
     - tt_025C_1v80
     - 4.009
     - 4.008
     - 0.095
     - 0.095
   * - func
     - ff_n40C_1v95
     - 4.451
     - 4.451
     - 0.029
     - 0.029
   * - shift
     - ss_100C_1v60
     - 13.341
     - 13.341
     - 0.369
     - 0.369
   * - shift
     - tt_025C_1v80
     - 15.876
     - 15.876
     - 0.191
     - 0.191
   * - shift
     - ff_n40C_1v95
     - 16.913
     - 16.913
     - 0.102
     - 0.102

The check passes in all six scenes. Until commit 826033e the block's figures came from the router's timer on the
routed database and the timing netlist left the diodes out; on the layout of 78043dd the check then read 0.382 ns
against 0.391 ns for hold in the shift mode at ss, on the path from ``scan_in[1]``: 2 ps from the diodes and 7 ps
from the two timers (runs/signoff_record2.rst).

``make handoff-check-bad`` shows each check failing on a bad input: a constraint file with ``source``, variables,
patterns and expressions (``tests/handoff/not_plain.sdc``), the ss functional view with the ``sym_ready`` pin
renamed, and the ss functional constraints with one clk_smp period (12.5 ns) added to the maximum input delay of
the sample port, which the timing comparison refuses (setup -11.062 ns against 0.272 ns).

Gate-level simulation
---------------------

``make gate-sim`` runs the twelve runs of the top-level testbench, with the same tests and seeds as on the RTL, on
the timing netlist in the four-state simulator. The kit's functional cell models are used without timing
(``FUNCTIONAL``, ``UNIT_DELAY`` empty, specify blocks off), with the testbench's SRAM models. Registers without a
reset start unknown. The testbench holds ``scan_mode``, ``scan_en`` and ``scan_in`` at 0. The target fails when
any run fails. ``make gate-sim-bad`` runs the workload test on a copy of the netlist with ``sym_data[0]`` held
low, which the testbench's symbol check must refuse.

All twelve runs pass on the routed netlist of the final design, in 38 s together (each with its own
compilation). The workload run gives 76.19 Mbaud, as on the RTL.

Outline and pins
----------------

The outline is 2,265.50 by 1,455.20 um (3,296,756 um2, 1.56:1). Signal pins are 0.80 by 0.30 um on met3 on the
west and east edges (``clk_smp`` is 0.30 by 0.30 um), and on met2 on the north and south edges, 0.14 by 0.49 um and
0.14 by 0.48 um. Positions are the pin centres along their edge, from the south-west corner.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``smp_data[63:0]``
     - west
     - met3
     - y 469.54 to 555.22
   * - ``clk_smp``, ``smp_valid``, ``rst_smp_n``
     - west
     - met3
     - y 716.42, 616.42, 949.62
   * - ``sym_data[31:0]``
     - east
     - met3
     - y 736.10 to 794.58
   * - ``sym_valid``, ``sym_ready``, ``rst_fec_n``, ``clk_fec``
     - east
     - met3
     - y 809.54, 810.90, 933.30, 931.94
   * - ``ahb_*``, ``clk_ahb``, ``rst_ahb_n``
     - north
     - met2
     - x 1,629.55 to 1,770.31
   * - ``desc_valid``, ``desc_data[31:0]``, ``desc_ready``
     - north
     - met2
     - x 1,619.43 to 1,778.59
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - met2
     - x 1,476.83 to 1,735.35

The north pins of the AHB bus and the descriptor port are interleaved in one 160 um stretch centred on the channel
between the drift table and FIFO hi (release 1.0 had them west of the PN table).

Power
-----

The block has one supply, ``VPWR`` (power) and ``VGND`` (ground). The SRAMs' ``vccd1`` and ``vssd1`` pins are
joined to them inside the block, so the macros need no connection of their own at the top.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width (um)
     - pitch of each net (um)
     - first VGND, first VPWR, lower or left edge (um)
     - extent (um)
   * - met1
     - rails on the row edges, alternating
     - 0.48
     - 5.44 (two rows)
     -
     - the standard-cell rows
   * - met4
     - vertical, 20 of each net, and one more in each of the three channels between facing macros (VGND in the
       PN-drift and drift-FIFO hi channels, VPWR between the replay macros)
     - 1.60
     - 110.40, the two nets alternating every 55.20
     - x 88.90, x 144.10
     - y 32.14 to 1,422.80, broken over the SRAMs
   * - met5
     - horizontal, 51 of each net
     - 1.60
     - 27.20
     - y 45.44, y 59.04
     - x 30.36 to 2,236.98

The met5 straps cross the SRAMs and land on their met4 rings. The abstract gives every met4 and met5 strap as a
shape of the ``VPWR`` or ``VGND`` pin. The GDS has the met5 straps as pin shapes, with one label for each net.
The abstract obstructs every layer up to met5 over the whole outline, so no wire of the top crosses the block and
the top's grid joins the block only on these pin shapes. The straps end about 30 um inside the outline, so the
top's met5 straps must be laid onto the block's own, at the same pitch and offset, to reach them.

The met4 straps are centred on the 6.9 um global-routing grid and stand 55.2 um apart, fewer than a strap pitch
would need for the drop alone, because each strap's vias to the rails take routing capacity from the column that
it crosses (runs/global_route.rst).

The specification's static IR-drop limit of 2% per rail is shared between the block and the top, since their
drops add. The block's own drop, with each SRAM at 4 mW and the workload's activity, fed at its met5 pin shapes, is
0.07% (1.29 mV of 1.8 V) on VPWR and 0.05% (0.86 mV) on VGND. The top may therefore add up to 1.93% (34.7 mV) on
VPWR and 1.95% (35.1 mV) on VGND, measured at the block's met5 pins, with each copy's SRAMs counted at 4 mW in its
own analysis.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - mode
     - insertion delay at most (ns)
     - skew at most (ns)
   * - ``clk_smp``
     - 12.500
     - functional
     - 3.5
     - 0.6
   * - ``clk_fec``
     - 11.904
     - functional
     - 3.5
     - 0.8
   * - ``clk_ahb``
     - 20.000
     - functional
     - 4.0
     - 0.8
   * - ``scan_clk``
     - 40.000
     - scan shift
     -
     -

The three functional clocks are asynchronous to each other, and every crossing between them is synchronized
inside the block. Each tree starts at a clock mux beside its pin, which selects ``scan_clk`` in scan mode.

Insertion delay is the mean clock arrival at the block's registers, and skew the spread of those arrivals, both
measured from the clock pin with a ``sky130_fd_sc_hd__buf_4`` driving it, on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_smp insertion, skew (ns)
     - clk_fec insertion, skew (ns)
     - clk_ahb insertion, skew (ns)
   * - ss_100C_1v60
     - 3.165, 0.348
     - 1.210, 0.102
     - 1.167, 0.101
   * - tt_025C_1v80
     - 1.752, 0.192
     - 0.672, 0.061
     - 0.642, 0.058
   * - ff_n40C_1v95
     - 1.175, 0.138
     - 0.455, 0.047
     - 0.432, 0.040

The timing views carry the latency of the minimum and maximum clock tree path of each clock pin, measured from the
pin without a driver.

Worst slack of the block on its extracted parasitics, with the ``buf_4`` drivers and 10 fF loads of its own
constraints (``build/handoff/report.txt`` repeats it from the final reports):

.. list-table::
   :header-rows: 1

   * - corner
     - func setup (ns)
     - func hold (ns)
     - shift setup (ns)
     - shift hold (ns)
   * - ss_100C_1v60
     - 0.272
     - 0.261
     - 13.344
     - 0.369
   * - tt_025C_1v80
     - 4.009
     - 0.096
     - 15.877
     - 0.192
   * - ff_n40C_1v95
     - 4.451
     - 0.029
     - 16.915
     - 0.102

The sign-off command's own figures on the same design, from its port budgets at the mean clock arrival, are
setup 0.427 / 3.968 / 4.422 ns and hold 0.279 / 0.110 / 0.038 ns in the functional mode, and setup 13.215 /
15.778 / 16.848 ns and hold 0.354 / 0.183 / 0.095 ns in the shift mode (ss / tt / ff). The worst functional setup
path lies inside the carrier loop, and the thinnest hold margin at ff is at the descriptor input registers
(runs/worst_paths.rst).

Hold repair added 469 cells of 3,363.2 um2, 0.39% of the 857,287 um2 of standard cells in the final netlist.

Port budgets. The neighbours launch and capture at the ports with matched latency. The block's input and output
delays are therefore counted from the mean clock arrival at its registers, not from the edge at the clock pin
(``at_mean_arrival`` in the SDC files). The top's tree must reach each block clock pin earlier than the
neighbour's port registers by the insertion delay above, at every corner. A neighbour clocked later than the
block's registers by d takes d from the setup budget of the paths that it launches and from the hold margin of
the paths that it captures, and the other way round for one clocked earlier.

.. list-table::
   :header-rows: 1

   * - ports
     - neighbour
     - clock
     - external delay (ns)
   * - ``smp_valid``, ``smp_data``
     - converter interface, west
     - clk_smp
     - input 5.0
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - burst MAC, north
     - clk_smp
     - input 6.9, output 6.9
   * - ``sym_valid``, ``sym_data``, ``sym_ready``
     - equalizer and decoder, east
     - clk_fec
     - output 5.4, input 5.4
   * - ``ahb_*``
     - AHB-Lite fabric, north
     - clk_ahb
     - input 11.0, output 10.0
   * - ``rst_ahb_n``
     - AHB-Lite fabric, north
     - clk_ahb
     - input 11.0
   * - ``scan_in``, ``scan_out``
     - tester, south
     - scan_clk (shift mode)
     - input 10.0, output 10.0

The minimum external delay is 0 ns on every port. Every input goes to a register and every output comes from one,
except the clocks and resets.

Resets
------

Each domain has its own active-low reset, asserted asynchronously. ``rst_smp_n`` and ``rst_fec_n`` may be released
at any time and reach their domains through a two-stage synchronizer, which scan mode bypasses. ``rst_ahb_n`` is the
bus's HRESETn and must be released as AHB-Lite requires, after a rising edge of ``clk_ahb`` with the bus input delay.
It releases the AHB slave's response registers directly, so that a transfer presented in the first ``clk_ahb`` cycle
after the release is taken, and its recovery and removal at those registers are timed in the functional mode.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - requirement at the top
   * - ``rst_smp_n``
     - clk_smp
     - none beyond the asynchronous assertion
   * - ``rst_fec_n``
     - clk_fec
     - none beyond the asynchronous assertion
   * - ``rst_ahb_n``
     - clk_ahb
     - released after a rising ``clk_ahb`` edge within 11.0 ns, at the same edge as the bus master's reset, and low
       for at least two ``clk_ahb`` cycles (40 ns at 50 MHz)

What a reset of one domain alone does at the ports is given in the interface document, section Resets. The
timing views give each reset pin setup and hold arcs to its clock. For ``rst_smp_n`` and ``rst_fec_n`` they come
from the block's one-period bound on the reset path, whose hold is not checked in the block; for ``rst_ahb_n`` they
come from its recovery and removal checks against ``clk_ahb``.

Scan
----

Scan is full scan with muxed scan flip-flops (the kit's ``sdfxtp``, ``sdfrtp`` and ``sdfstp`` cells) in eight
chains. Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` and starts and ends on clk_smp registers. The chains are
stitched by location after the first global placement, and no later stage reorders them. Figures in this section
are from the record run of commit c1f3f64.

Shift
~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - during shift
     - effect
   * - ``scan_mode``
     - 1
     - each clock mux (``u_clk_smp_mux``, ``u_clk_fec_mux``, ``u_clk_ahb_mux``) selects ``scan_clk``, and the
       reset pins reach the registers without their synchronizers
   * - ``scan_en``
     - 1
     - every scan flip-flop takes its scan input, and every clock gate is open
   * - ``scan_clk``
     - 40 ns period (25 MHz)
     - drives the clk_smp, clk_fec and clk_ahb trees
   * - ``rst_smp_n``, ``rst_fec_n``, ``rst_ahb_n``
     - 1
     - a low level clears the registers that have a reset
   * - ``clk_smp``, ``clk_fec``, ``clk_ahb``
     - any
     - not selected

The chains shift on the rising edge of ``scan_clk``. The bit driven into ``scan_in[n]`` before a rising edge appears
at ``scan_out[n]`` exactly the chain's length of rising edges later, and no chain inverts. The port budgets of
``scan_in`` and ``scan_out`` are in the table under Clocks. In the functional mode ``scan_mode`` and ``scan_en``
must be held at 0, which the functional constraints and the timing views assume. The shift mode has its
own constraints and timing views (``alyssum_sync_shift_<corner>``), so that the top can time its scan stitching.

Chains
~~~~~~

The block has 11,462 scan flip-flops. The chains are balanced to within one flip-flop, so a full load takes 1,433
shifts (57.3 us at 25 MHz). Flip-flops are counted from ``scan_in``.

.. list-table::
   :header-rows: 1

   * - chain
     - length
     - domains in chain order (flip-flops)
     - lockup latches
   * - 0
     - 1,432
     - clk_smp
     -
   * - 1
     - 1,433
     - clk_smp
     -
   * - 2
     - 1,433
     - clk_smp
     -
   * - 3
     - 1,433
     - clk_smp
     -
   * - 4
     - 1,432
     - clk_smp
     -
   * - 5
     - 1,433
     - clk_smp 1 to 701, clk_ahb 702 to 731, clk_smp 732 to 1,433
     - ``scan_lockup_5_0`` after 701, ``scan_lockup_5_1`` after 731
   * - 6
     - 1,433
     - clk_smp 1 to 683, clk_ahb 684 to 750, clk_smp 751 to 1,433
     - ``scan_lockup_6_2`` after 683, ``scan_lockup_6_3`` after 750
   * - 7
     - 1,433
     - clk_smp 1 to 546, clk_fec 547 to 886, clk_smp 887 to 1,433
     - ``scan_lockup_7_4`` after 546, ``scan_lockup_7_5`` after 886

Each of the six hops between domains passes a negative-level lockup latch (``sky130_fd_sc_hd__dlxtn_1``) clocked
by the launching domain. It holds the bit through the high half of the cycle and adds no shift, so the lengths
count flip-flops only.

Chain description
~~~~~~~~~~~~~~~~~

``make handoff`` writes the description of the chains for test generation, ``alyssum_sync_scan.json``, and a summary
for the reader, ``alyssum_sync_scan.txt``, into ``build/handoff``. Both are traced in the final routed database, from
each ``scan_in`` port through the scan inputs of the flip-flops, the lockup latches and any buffers to the
``scan_out`` port. A flip-flop's domain is the functional clock that its clock mux passes to it. The step fails
when a chain cannot be traced from end to end, when a scan flip-flop is on no chain, or when a length differs from
the stitch.

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - ``shift``
     - ``scan_mode`` and ``scan_en`` values, the shift clock port and its period in ns
   * - ``chains[].index``, ``scan_in``, ``scan_out``
     - chain number and its two ports
   * - ``chains[].length``
     - scan flip-flops on the chain
   * - ``chains[].cells``
     - the flip-flops in shift order from ``scan_in``, each with its instance name as in ``alyssum_sync.v`` and its
       clock domain
   * - ``chains[].lockups``
     - each lockup latch with its name, the flip-flop after which it stands (``after``) and its clock domain
   * - ``chains[].domains``
     - flip-flops per clock domain
   * - ``chains[].inversion``, ``inverting_stages_after``
     - whether ``scan_out`` is the complement of the bit shifted in, and where inverting cells stand
   * - ``chains[].buffers``
     - buffer stages on the scan path, most of them hold buffers

Verification
~~~~~~~~~~~~

``make scan-shift-routed`` simulates the routed netlist along the chains of the description that is handed off. The
netlist contains the tap, fill and antenna diode cells, which the kit's functional models leave empty. A random
pattern is shifted into every chain at 25 MHz with the pin values above, and every bit at ``scan_out`` must match
the bit driven exactly one chain length earlier. Before each of the last 16 shifts every described flip-flop is also
read, and it must hold the bit that its position in the description gives. ``make scan-shift`` does the same on the
placed netlist with a description of the placed database, whose chains list the same flip-flops in the same order. All
runs in the table are of c1f3f64.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
   * - ``make scan-shift-routed``
     - routed netlist and the handed-off description
     - PASS, 8 chains, 11,462 flip-flops, 1,945 shifts at 40 ns, every flip-flop in the described order
   * - ``make scan-shift``
     - placed netlist and its description
     - PASS, the same figures
   * - ``make scan-shift-routed-bad``
     - database copy with chain 5 cut at its 717th flip-flop
     - the description fails: 716 flip-flops traced, 717 on no chain
   * -
     - stitch lengths with chain 3 one flip-flop longer
     - the description fails: 1,433 flip-flops traced, 1,434 stitched
   * -
     - netlist copy with chain 5 cut at its 717th flip-flop
     - the shift fails: the pattern never reaches ``scan_out[5]``
   * -
     - description with chain 3 one flip-flop longer
     - the shift fails: pattern out after 1,433 shifts
   * -
     - description with two flip-flops of chain 2 swapped
     - the shift fails: 16 of the 32 reads of the two flip-flops wrong

The simulation has no timing annotation and gives the flip-flops a unit delay, so it proves the connection, the
order and the pin values of the shift, not its timing, which the sign-off checks in the shift mode. The capture
cycle (``scan_en`` at 0 with ``scan_mode`` at 1) was not simulated, and no test patterns were generated.

Two copies on the hub chip
--------------------------

Both copies use the same GDS, abstract, views and netlist, and are told apart by their instance names, which also
name each copy's parasitics (``read_spef -path INSTANCE``) in a flat run. Each copy has its own ports, clocks and
resets. Both copies keep the sample port to the west and the symbol port to the east, so they are placed in R0, or
in MX where the bus and descriptor pins must face south. The GDS carries the kit's cell layouts and the SRAM
layouts under their own names, so the top must be built from the same kit. Each copy counts with its own SRAM
power in the top's IR-drop analysis.

Known limits
------------

- The SRAMs have typical Liberty only (tt, 1.8 V, 25 C), used at every corner with a 10% derate. Every figure
  whose path passes through a macro, in the report and in the views, is an estimate.
- The views leave out path exceptions given with ``-to`` or ``-through``. In the functional constraints these are
  the crossing bounds into registers inside the block and the bound on ``scan_out``, so the model can only be
  tighter than the block.
- The thinnest hold of the block with the ``buf_4`` driver of its own constraints is at ff in the functional mode:
  0.038 ns from the descriptor input ``desc_data[21]`` to its input register (sign-off's figure). Without a driver at
  the pins, as in the views, it is smaller; the top's own drivers and wires add to it.
- Timers differ on hold by several ps: on the layout of 78043dd, on ``scan_in[1]`` in the shift mode at ss, the
  hand-off timer read 0.384 ns, the router's timer 0.391 ns and sign-off 0.401 ns (see Checks). On this layout
  sign-off's worst hold in the shift mode at ss is 0.354 ns, into FIFO lo's ``web0``, an SRAM pin whose hold rests
  on the typical-only view, where the flow's and the hand-off timer's worst is 0.369 ns.
- Global routing of the block ends with 9 tracks of overflow, 6 after its repairs, which its detailed routing
  clears; the routed block has no router violation (runs/global_route.rst).
- The clk_smp insertion delay at ss (3.165 ns) rests on the tree builder's choice of levels; a rebuilt tree may
  read about 0.24 ns more or less. Its skew rests on the clock buffers that the routed-design repair puts before
  early SRAM clock pins and lockup latches (runs/clock_latency.rst).
- The met5 and met4 power straps end about 30 um inside the outline (see Power).

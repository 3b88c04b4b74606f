Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - standard-cell area (um2)
   * - `first_placement <first_placement.rst>`_
     - detailed placement
     - clk_smp -0.091, clk_fec 3.78, clk_ahb 6.12, scan_clk 15.75
     - clk_smp -0.26
     - not timed
     - not routed
     - not routed
     - 632,831 synthesized, 757,246 placed
   * - `first_route <first_route.rst>`_
     - final views and GDS
     - func ss 0.361, tt 3.975, ff 4.423; shift ss 15.793
     - 0.00
     - worst 0.057 (func ff), met at every corner
     - 137 tracks at global route (176 after antenna repair), none after detailed route
     - 0
     - 846,806 routed, hold cells 0.35%
   * - `clock_tree <clock_tree.rst>`_
     - clock tree (trials on the placed design), then routed
     - as first_route
     - as first_route
     - as first_route
     - as first_route
     - as first_route
     - clk_smp 3.672 ns at ss (limit 3.5), skew 0.362
   * - `clock_insertion <clock_insertion.rst>`_
     - final views
     - func ss 0.272, tt 3.185, ff 3.946; shift ss 14.502
     - 0.00
     - worst 0.048 (func ff), met at every corner
     - 2,009 tracks at global route, none after detailed route
     - 0
     - 857,760 routed, hold cells 0.21%; clk_smp 3.246 ns at ss, skew 0.358
   * - `signoff_full1 <signoff_full1.rst>`_
     - whole sign-off (frozen copy of 6dff4b2)
     - func ss 0.432, tt 3.976, ff 4.419; shift ss 15.668
     - 0.00
     - worst 0.054 (func ff)
     - none after detailed route
     - 5 (npc.2)
     - 846,806; SIGNOFF FAIL on drc and record
   * - `signoff_final <signoff_final.rst>`_
     - whole sign-off of 7fbdee7
     - func ss 0.426, tt 3.747, ff 4.293; shift ss 15.323
     - 0.00
     - worst 0.046 (func ff)
     - none after detailed route
     - 0
     - 840,850; SIGNOFF PASS
   * - `global_route <global_route.rst>`_
     - global route and antenna repair in sixteen runs, then routed
     - 0.146 flow's report, func ss (trials 0.176 to 0.444 at global route)
     - 0.00
     - worst 0.069 (func ff)
     - 324 / 475 tracks before, 179 / 173 after (at global route / after antenna repair)
     - 0
     - 835,804; overflow not removed
   * - `global_route <global_route.rst>`_ (second round)
     - global route and antenna repair in 60 trial runs over placement draws
     - 0.098 to 0.594 at global route, func ss
     - 0.00
     - 0.051 to 0.085 at global route (func ff)
     - from 173 / 272 / 243 (three draws of 881c206) to 9 / 11 / 40 tracks after the repairs (5a814ff)
     - not routed
     - trials only
   * - `global_route <global_route.rst>`_ (sign-off of 2e5d6ed)
     - whole sign-off of a fresh clone, met4 straps at 54.28 um per net; stopped after the failure
     - all corners met (slack passed)
     - 0.00
     - met
     - 196 at global route, 93 after its repairs
     - not reached
     - SIGNOFF FAIL: electrical, two pins of one repair buffer net at 1.104 and 1.039 ns of slew (limit 0.75), the
       net routed 1.2 mm for 0.2 mm between its pins
   * - `global_route <global_route.rst>`_ (sign-off of 0480d74)
     - whole sign-off of a fresh clone, with the vias on the tracks, the north pins moved, the annealing and the
       repeated slew rounds
     - slack passed (figures not kept)
     - 0.00
     - met
     - 54 at global route, 56 after its repairs
     - 0
     - SIGNOFF PASS, 28 passed
   * - `global_route <global_route.rst>`_ (sign-off of 5a814ff)
     - whole sign-off of a fresh clone with the corner squares and the new strap pitch; stopped after the failure
     - slack passed
     - 0.00
     - met
     - 11 at global route, 9 after its repairs
     - not reached
     - SIGNOFF FAIL: electrical, rst_fec_n reached a synchronizer's reset pin with no buffer between
   * - `global_route <global_route.rst>`_ (third round)
     - global route and antenna repair in 30 trial runs over three placement draws, and routes of saved databases
     - 0.260 to 0.575 at global route, func ss
     - 0.00
     - not read at every trial
     - from 9 / 11 / 40 (three draws of ff9e262) to 6 / 2 / 6 tracks after the repairs (915979f)
     - not routed
     - trials only
   * - `clock_latency <clock_latency.rst>`_ (record run of 915979f)
     - whole sign-off of a fresh clone with the routability-driven placement, before the clock balance
     - func ss 0.427, tt 3.968, ff 4.422
     - 0.00
     - worst 0.038 (func ff)
     - 9 at global route, 6 after its repairs and the antenna repair
     - 0
     - 857,227; SIGNOFF PASS; clk_smp 3.165 ns, skew 0.509 ns from the PN table's clk0
   * - `reset_ahb <reset_ahb.rst>`_
     - routed, recovery and removal of rst_ahb_n
     - as signoff_record
     - 0.00
     - removal 0.318 / 0.233 / 0.162 (ss / tt / ff), from -0.517 / -0.263 / -0.170
     - as signoff_record
     - 0
     - as signoff_record
   * - `clock_latency <clock_latency.rst>`_
     - clock tree trials, then routed
     - as signoff_record
     - 0.00
     - as signoff_record
     - as signoff_record
     - 0
     - clk_smp 3.028 ns at ss (from 3.346), skew 0.372; hold cells 0.23%
   * - `signoff_record <signoff_record.rst>`_
     - whole sign-off of ec64240 from a fresh clone, with --record
     - func ss 0.307, tt 3.638, ff 4.232; shift ss 15.260
     - 0.00
     - worst 0.063 (func ff)
     - 179 at global route, 173 after antenna repair, none after detailed route
     - 0
     - 835,804; SIGNOFF PASS
   * - `release <release.rst>`_
     - whole sign-off of 881c206 from a fresh clone, with --release
     - func ss 0.307, tt 3.638, ff 4.232; shift ss 15.260
     - 0.00
     - worst 0.063 (func ff)
     - 179 at global route, 173 after antenna repair, none after detailed route
     - 0
     - 835,804; SIGNOFF PASS, release 1.0
   * - `signoff_record2 <signoff_record2.rst>`_
     - whole sign-off of 78043dd from a fresh clone, with --record; hand-off views and checks from the same build
     - func ss 0.444, tt 3.935, ff 4.423; shift ss 13.364
     - 0.00
     - worst 0.054 (func ff)
     - 11 at global route, 9 after its repairs and the antenna repair, none after detailed route
     - 0
     - 839,508; SIGNOFF PASS; hand-off check passes in six scenes with the scripts of f876553
   * - `release <release.rst>`_ (1.1)
     - whole sign-off of 826898f from a fresh clone, with --release
     - func ss 0.444, tt 3.935, ff 4.423; shift ss 13.364
     - 0.00
     - worst 0.054 (func ff)
     - 11 at global route, 9 after its repairs and the antenna repair, none after detailed route
     - 0
     - 839,508; SIGNOFF PASS, release 1.1
   * - `signoff_record3 <signoff_record3.rst>`_
     - whole sign-off of c1f3f64 from a fresh clone, with --record; hand-off views and checks from the same build
     - func ss 0.427, tt 3.968, ff 4.422; shift ss 13.215
     - 0.00
     - worst 0.038 (func ff)
     - 9 at global route, 6 after its repairs and the antenna repair, none after detailed route
     - 0
     - 857,287; SIGNOFF PASS; clk_smp 3.165 ns, skew 0.348 ns
   * - `release <release.rst>`_ (1.2)
     - whole sign-off of c999f53 from a fresh clone, with --release
     - func ss 0.427, tt 3.968, ff 4.422; shift ss 13.215
     - 0.00
     - worst 0.038 (func ff)
     - 9 at global route, 6 after its repairs and the antenna repair, none after detailed route
     - 0
     - 857,287; SIGNOFF PASS, release 1.2
   * - `eco_counters <eco_counters.rst>`_
     - functional ECO on release 1.2's routed database; whole sign-off of the ECO configuration at 715b5c3, with
       --record; own checks and hand-off views from the same build
     - func ss 0.427, tt 3.967, ff 4.422; shift ss 13.240
     - 0.00
     - worst 0.032 (func ff)
     - 9 after the ECO's incremental global route, 6 after its repair round, none after detailed route
     - 0
     - 857,713; SIGNOFF PASS with the frozen table and the ECO's goals (191 cells added, 98 removed, 393 nets
       rerouted)
   * - `release <release.rst>`_ (1.3)
     - ``make signoff`` of 3250658 from a fresh clone, with --release: release 1.2 and the ECO on it
     - ECO as eco_counters; release 1.2 as its release
     - 0.00
     - ECO 0.032, release 1.2 0.038 (func ff)
     - as eco_counters
     - 0
     - 857,713; SIGNOFF PASS for both configurations, release 1.3
   * - `grade84_budget <grade84_budget.rst>`_ (release 1.3 at 11.904 ns)
     - release 1.3's routed layout timed with clk_smp at 11.904 ns by the flow's final timing script
     - func ss -0.306 (flow's report)
     - not kept
     - not timed
     - as release 1.3
     - as release 1.3
     - as release 1.3
   * - `grade84_budget <grade84_budget.rst>`_ (first layout of the grade)
     - final views and GDS, core sized from the cells: die 2,261.36 x 1,468.80 um, outside release 1.3's slot
     - func ss 0.137 (flow's report)
     - 0.00
     - worst 0.062 (func ff, flow's report)
     - not kept
     - router 0
     - not kept; discarded for its outline and pin order
   * - `grade84_budget <grade84_budget.rst>`_ (the grade in release 1.3's slot)
     - final views and GDS with release 1.3's core and signal pins; sign-off's timing and frozen groups
     - func ss 0.111 (flow), 0.288 (sign-off); tt 3.413, ff 3.858; shift ss 15.419 (flow)
     - 0.00
     - 0.055 (sign-off); flow func 0.160 / 0.105 / 0.061, shift 0.402 / 0.188 / 0.085 (ss / tt / ff)
     - 5 at global route, 5 after its repairs, none after detailed route
     - router 0
     - 833,936; clk_smp 3.258 ns at ss, skew 0.273 ns; hold cells 0.30%; frozen ports, pins, pin order and outline
       pass
   * - `grade84 <grade84.rst>`_ (first sign-off)
     - whole sign-off of the first layout in the slot, with --record
     - func ss 0.288 (sign-off)
     - 0.00
     - 0.055 (func ff)
     - as grade84_budget (slot)
     - 0
     - 833,936; SIGNOFF FAIL on crossings: the stitch put a lockup latch on u_rst_fec_sync.stage1
   * - `grade84 <grade84.rst>`_ (released layout)
     - final views and GDS with the new stitch; whole sign-off of dc97fc4's build with --record
     - func ss 0.394, tt 3.523, ff 3.933; shift ss 15.033 (sign-off); func ss 0.206 (flow)
     - 0.00
     - func 0.268 / 0.124 / 0.058, shift 0.416 / 0.200 / 0.093 (ss / tt / ff)
     - 6 at global route, 6 after its repairs, none after detailed route
     - 0
     - 843,189; SIGNOFF PASS; clk_smp 3.089 ns at ss, skew 0.305 ns; hold cells 0.23%
   * - `release <release.rst>`_ (1.4)
     - ``make signoff`` of 9d81ffc from a fresh clone with --release (release 1.2 and the ECO); ``make
       signoff-grade84`` of dc97fc4 from a fresh clone with --release (the grade)
     - as release 1.3 and as grade84 (released layout)
     - 0.00
     - ECO 0.032, release 1.2 0.038, grade 0.058 (func ff)
     - as release 1.3 and grade84
     - 0
     - SIGNOFF PASS for the three configurations, release 1.4
   * - `compact_floorplan <compact_floorplan.rst>`_
     - nine floorplan trials of the compact derivative, three placement draws each, to global route
     - func ss 0.146 to 0.549 at global route
     - as the setup
     - 0.054 to 0.100 (worst over both modes)
     - 36 to 660 after the repairs; the chosen settings 114, 50, 49
     - not routed
     - one trial stopped in the floorplan (its south pins did not fit); the outline 1.50:1 with the north channel
       at 113 um chosen
   * - `compact <compact.rst>`_ (derivative)
     - final views and GDS of the chosen draw; checks, hand-off views, whole sign-off with --record
     - func ss 0.446, tt 4.000, ff 4.442; shift ss 15.999 (sign-off); func ss 0.393 (flow)
     - 0.00
     - func 0.285 / 0.130 / 0.047, shift 0.350 / 0.174 / 0.084 (ss / tt / ff)
     - 52 at global route, 49 after its repairs, none after detailed route
     - 0
     - 853,271 in 2,999,538 um2 of die; SIGNOFF PASS; clk_smp 3.007 ns at ss, skew 0.457 ns; hold cells 0.19%;
       816 spare cells
   * - `compact_eco <compact_eco.rst>`_ (PEAK change)
     - metal-only change on the derivative's routed layout: reconnection, route with the other nets held,
       antenna bridges, final views and GDS; checks, hand-off views, whole sign-off with --record
     - func ss -2.400 at 9 endpoints, tt 3.996, ff 4.439; shift ss 15.965 (sign-off); func ss -2.339 (flow)
     - func ss -8.82 (sign-off)
     - func 0.279 / 0.117 / 0.040, shift 0.328 / 0.163 / 0.083 (ss / tt / ff)
     - the derivative's; 32 tracks left by the incremental route of the changed nets, none after detailed route
     - 0
     - 853,271, no cell added; SIGNOFF FAIL, 27 passed (slew 331 pins at ss, worst 5.668 ns; load 9 pins; setup;
       the wrap run on the routed netlist); 228 spare cells used, 337 nets rerouted
   * - `release19 <release19.rst>`_ (release 1.9)
     - mended sources synthesized, the layout in release 1.5's slot with release 1.8's settings to final views and
       GDS; bench runs on release 1.8's and 1.9's RTL, a probe of 736 single descriptors, checks, hand-off views,
       whole sign-off with --record
     - func ss 0.236, tt 3.776, ff 4.470; shift ss 15.707 (sign-off); func ss 0.118 (flow)
     - 0.00
     - func 0.353 / 0.152 / 0.067, shift 0.307 / 0.171 / 0.067 (ss / tt / ff); removal 0.123 at ff
     - 158 at global route, 134 after its repairs, none after detailed route
     - 0
     - 839,291 in 2,999,538 um2 of die; SIGNOFF PASS, 30 passed; clk_smp skew 0.520 ns, scan_clk 0.551 ns at ss;
       hold cells 0.16%; 975 spare cells
   * - `release18 <release18.rst>`_ (release 1.8)
     - mended sources synthesized, the layout in release 1.5's slot to final views and GDS; trials with and without
       the channel's pocket, checks, hand-off views, whole sign-off with --record
     - func ss 0.297, tt 3.348, ff 4.173; shift ss 14.459 (sign-off); func ss 0.183 (flow)
     - 0.00
     - func 0.339 / 0.145 / 0.063, shift 0.284 / 0.150 / 0.073 (ss / tt / ff); removal 0.047 at ff
     - 54 at global route, 92 after its repairs (first run without the pocket: 579, 653), none after detailed route
     - 0
     - 851,226 in 2,999,538 um2 of die; SIGNOFF PASS, 30 passed; clk_smp skew 0.343 ns, scan_clk 0.467 ns at ss;
       hold cells 0.16%; 962 spare cells
   * - `compact_peak <compact_peak.rst>`_ (respin with PEAK)
     - synthesis of release 1.6's patched sources, the layout in release 1.5's slot to final views and GDS; trials,
       crossing, checks, hand-off views, whole sign-off with --record
     - func ss 0.291, tt 3.677, ff 4.351; shift ss 14.560 (sign-off); func ss 0.193 (flow)
     - 0.00
     - func 0.388 / 0.158 / 0.071, shift 0.388 / 0.198 / 0.100 (ss / tt / ff)
     - 28 at global route, 24 after its repairs (48, 67 and 24 over three draws), none after detailed route
     - 0
     - 850,897 in 2,999,538 um2 of die; SIGNOFF PASS, 30 passed; clk_smp 2.991 ns at ss, skew 0.331 ns; hold cells
       0.26%; 962 spare cells
   * - `release <release.rst>`_ (1.9)
     - fresh clone of 9dca3cc: ``make compact-peak-final``, record at 474582e committed as 55ec5a7, then ``make
       signoff SIGNOFF_FLAGS=--release`` there
     - as release19
     - 0.00
     - 0.067 (func ff and shift ff)
     - as release19
     - 0
     - SIGNOFF PASS for release 1.9, 31 passed with the record; every own check passed; 4 of 4 released digests
       equal; release 1.9
   * - `release <release.rst>`_ (1.8)
     - fresh clone of 01bb30c: ``make compact-peak-final``, record at 932f26e, then ``make signoff
       SIGNOFF_FLAGS=--release`` there
     - as release18
     - 0.00
     - 0.047 (func ff, removal)
     - as release18
     - 0
     - SIGNOFF PASS for release 1.8, 31 passed with the record; every own check passed; 4 of 4 released digests
       equal; release 1.8
   * - `release <release.rst>`_ (1.7)
     - fresh clone of fd0a66e: ``make final gds final_timing eco-final compact-final peak-final compact-peak-final``,
       then at 276215b ``make signoff-compact-peak SIGNOFF_FLAGS=--release`` and ``make released-digests``
     - as compact_peak
     - 0.00
     - 0.071 (func ff)
     - as compact_peak
     - 0
     - SIGNOFF PASS for the respin, 31 passed with the record; every own check passed; 10 of 10 released
       digests equal; release 1.7
   * - `release <release.rst>`_ (1.6)
     - fresh clone of f59717d: ``make eco-final peak-final``, ``make peak-checks peak-handoff``, then at b811884
       the change's sign-off with --release and ``make released-digests``
     - as compact_eco (PEAK change)
     - func ss -8.82
     - 0.040 (func ff)
     - as compact_eco
     - 0
     - SIGNOFF FAIL for the PEAK change, 28 passed with the record (failed: the listed slew, load, setup and
       gate-level wrap run); every own check passed; 8 of 8 released digests equal; release 1.6
   * - `release <release.rst>`_ (1.5)
     - ``make -k signoff-compact released-digests`` of b5dda95 from a fresh clone with --release (the derivative,
       and the digests of release 1.2, the ECO and the grade)
     - as compact (derivative)
     - 0.00
     - 0.047 (func ff)
     - as compact
     - 0
     - SIGNOFF PASS for the derivative, 31 passed with the record; 6 of 6 released digests equal; release 1.5

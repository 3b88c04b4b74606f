Compact derivative respun with PEAK
===================================

Release 1.7 puts release 1.6's PEAK register (doc/plan.rst, section PEAK register) into new base layers of the
compact derivative, in release 1.5's slot (doc/plan.rst, section Compact derivative respun). Its sources are release
1.6's patched copy (release 1.3's RTL with peak/rtl.patch, the model and bench with peak/model.patch and
peak/bench.patch), synthesized anew; its layout is built by the release's stage scripts with the settings of
flow/compact_peak.mk under build/compact_peak. This record gives each run that decided something, failed ones too,
the global-route trials, PEAK's crossing at the first placement, the spare plan and its reach, the timing against
release 1.5 and release 1.6, the gate simulation times that set the configuration's patience, and the sign-off.

.. image:: compact_peak.png
   :width: 640

The picture (``make runs/compact_peak.png``, flow/peak_picture.py, from the routed DEF of the build of f11caf4,
equal to the release run's) shows the respin's cells in grey, its 962 spare cells in light blue, and in dark blue the
65 registers of PEAK: the maximum's 16 capture flip-flops (``u_corr_peak.peak_maximum``) and the mean register
(``u_corr_peak.mean_held``, 17 flip-flops) in the band just above the north mouth of the channel between replay hi
and FIFO lo, and the read-data register (``held_read_data``, 32 flip-flops) of the register side at the band's
north edge, beside the channel between the drift table and FIFO hi. Spare groups stand at both ends and along the
way between them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it decided
   * - synthesis of release 1.6's patched copy (``make compact-peak-synth``)
     - 55,044 cells, 11,478 flip-flops; the 16 capture flip-flops of the maximum (``peak_maximum``) are ordinary
       flip-flops with a load enable, which the scan swap replaces like the others
   * - first spare plan, a draft of the settings before 2083a7d: focus groups among all flip-flops of the peak
       unit and the burst scheduler
     - 116 groups, 2.34% of the placed cells, above the plan's 1.0 to 1.5%; the focus was narrowed to the register
       side with its counters and to the peak unit's search control and result stage (flow/compact_peak.mk)
   * - spare plan of this release at the first placement
     - 15 focus groups on the 85 um pitch, replacing 7 places of the 170 um grid; 74 groups, 962 cells, 1.49% of
       64,403 placed cells
   * - global-route trials of three draws (``make compact-peak-trial TRIAL=release17``, at f11caf4 in the working
       build; the same totals as the trials of the same settings run before 2083a7d)
     - the overflow at the channel's north mouth and above replay hi's corner did not rise against release 1.5's
       draws (section Global-route trials), so no region was set and the macros stay at release 1.5's places
   * - PEAK's crossing at the first placement (``make compact-peak-crossing``)
     - both fields fit one cycle at func ss with more than 6 ns of slack, so neither is registered beside the
       register side, and the chains were stitched on this netlist (section Crossing)
   * - floorplan check with ``--slot`` on the placed design, and on a copy with FIFO lo moved 40 um west (``make
       compact-peak-checks``)
     - pins, macro places and every group's stretch held (244 of 244 signal pins as in release 1.5's routed DEF, the
       macros at the slot's places); the moved copy failed, as it must: FIFO lo's move shortens the south stretch to
       1,476.56 to 1,562.88 um, which no longer holds ``scan_clk``, ``scan_in[6]``, ``scan_in[7]`` and
       ``scan_mode``. No macro was moved
   * - the flow to the final views (``make compact-peak-final``, seed 3, 8 threads)
     - synthesis, floorplan with the copied pins, scan swap, placement, stitching of eight chains of 1,434 and
       1,435 flip-flops with 7 lockup latches, spare cells, clock tree, repair (190 and 110 hold cells), global
       route with 28 and 24 tracks of overflow, detailed route with 0 violations, final views; func ss setup 0.193
       ns in the flow's final timing
   * - sign-off's gate simulation alone on the routed netlist (``signoff run
       signoff/alyssum_sync_compact_peak.toml --only gatesim -j 8 --out build/signoff/compact-peak-gatesim``, with
       patience 4 for the measurement, before 2083a7d)
     - PASS, 24 of 24 in 2,386 s; the wrap run took 2,023 to 2,059 s from the four starts, which set patience 3
       (section Gate simulation and patience)
   * - sign-off record at 2083a7d on the machine before this one, whose build had made only the chain of designs
       that the respin needs
     - every layout check stopped: the SRAM LEF copies under build/flow/lib that the configuration names were made
       only by release 1.2's rules. Since fd0a66e every configuration's ``make signoff-*`` target makes them
   * - sign-off record (``signoff run signoff/alyssum_sync_compact_peak.toml --record -j 8``)
     - SIGNOFF PASS, 30 passed; its 14 figures written to runs/signoff.csv (commit 276215b). Run in the release
       clone at f11caf4, whose layout files are fd0a66e's, in 52 min, with the checks, trials and hand-off of the
       working build running beside it
   * - release run in a fresh clone
     - ``make signoff-compact-peak SIGNOFF_FLAGS=--release`` at 276215b: SIGNOFF PASS, 31 passed with the
       record, in 46 min 17 s, then the respin's own checks and hand-off views; ``make released-digests``
       (runs/release.rst, Release 1.7)

Global-route trials
-------------------

Each trial draw (``make compact-peak-trial TRIAL=release17``, build/compact_peak/trials) places the respin's netlist
with its spare plan by a placement seed of its own and routes it globally at four threads. Overflow is in tracks,
first at global route and then after its repairs; the places are summed by flow/congestion_summary.py from the
congestion report after repairs. Release 1.5's figures are from its own trials (runs/compact_floorplan.rst).

.. list-table:: overflow of the trial draws (tracks; global route, after repairs; then after repairs by place)
   :header-rows: 1

   * - draw
     - spare groups, cells
     - in all
     - north mouth of the channel between replay hi and FIFO lo
     - above replay hi's north-east corner
     - under the PN table's south-west corner
     - below the north pins
     - at the register side
     - setup func ss, worst hold, at global route (ns)
   * - respin d1 (placer's own seed)
     - 71, 923 (1.42%)
     - 66, 48
     - 2
     - 1
     - 10
     - 22
     - 7
     - 0.397, 0.072
   * - respin d2 (seed 2)
     - 72, 936 (1.45%)
     - 76, 67
     - 15
     - 3
     - 14
     - 16
     - 7
     - 0.482, 0.075
   * - respin d3 (seed 3, the flow's)
     - 74, 962 (1.49%)
     - 28, 24
     - 7
     - 0
     - 0
     - 3
     - 8
     - 0.309, 0.072
   * - release 1.5, its flow (seed 3)
     - 68, 816
     - 52, 49
     - 11
     - 5
     - 29
     - 0
     - 0
     - at global route, not listed
   * - release 1.5, its three draws
     - 
     - after repairs 114, 50, 49
     - 11 to 31 in the channel
     - 5 to 11
     - 5 to 33
     - not reported
     - not reported
     - 

The places are the squares of release 1.5's record (runs/compact_floorplan.rst, section Trials; runs/compact.rst,
section Global-route overflow), summed by ``make compact-peak-congestion TRIAL=release17``
(flow/congestion_summary.py with ``--region``; a gcell counts where its centre lies): the mouth x 1,350 to 1,650, y
300 to 450 um; above replay hi's corner x 1,350 to 1,500, y 450 to 600; under the PN table's corner x 450 to 600, y
750 to 1,050; below the north pins x 1,450 to 1,750, y 1,250 to the top; at the register side x 1,450 to 1,650, y 850
to 1,000, at the foot of the channel between the drift table and FIFO hi. The same command on release 1.5's routed
build gives its figures of 11, 5 and 29 tracks, as its record states.

Judgement. The overflow at the mouth and above replay hi's corner did not rise: 2, 15 and 7 tracks at the mouth
against release 1.5's 11 on its flow's draw and 11 to 31 over its three draws, and 0 to 3 above replay hi's corner
against 5 to 11. Draw 2's 15 tracks at the mouth lie above release 1.5's chosen draw but inside its draws' range. So no region was set for the peak unit's
result stage and PEAK's registers, and the macros stay at release 1.5's places. In all the draws ended with 48, 67
and 24 tracks after repairs against release 1.5's 114, 50 and 49. Two places are new: below the north pins (22 and
16 vertical tracks on draws 1 and 2, 3 on draw 3), where the 122 AHB and descriptor nets come down to the register
side, which now also holds PEAK's read merge and four spare groups (46, 50, 72 and 73, whose cells' centre lies at x 1,450
to 1,650 um north of y 850 um), and at the register side itself (7 or 8).

The flow keeps draw 3 (``PLACE_SEED=3``, as release 1.5), whose global route at the flow's 8 threads is the trial's
at 4: 28 tracks at global route and 24 after the repairs (9 horizontal, 15 vertical), every edge with free physical
tracks (``GRT-9010``). The bar of no overflow before detailed routing is missed, as in release 1.5 (52 and 49), and
listed in the README with this cause: the derivative's free area leaves the placer's routability passes little room
at the macro corners and the register side. Detailed routing cleared it with no violation (section Sign-off
record).

Crossing
--------

The 32 bits of PEAK cross about 1 mm from the peak unit, in the channel between replay hi and FIFO lo, to the
register side in the north strip, inside the register read path. ``make compact-peak-crossing`` (flow/crossing_paths.tcl
and flow/crossing_paths.py) times the placed database at func ss with ideal clocks and reports, for each field, the
worst path from its registers to the read-data register, split into the clock-to-output of the start, the logic, the
wire, the data derate, the clock derate, the skew and the setup time of the end. It fails where either field has less
than 1.25 ns of slack, a tenth of the period for the skew that ideal clocks leave out (up to 0.6 ns) and for the
extracted wires; the same check with a whole period as the margin must fail, and does.

.. list-table:: worst read path of each field at the first placement, func ss, ideal clocks (ns)
   :header-rows: 1

   * - field
     - paths
     - slack
     - start
     - logic
     - wire
     - data derate
     - clock derate
     - skew
     - setup
     - wire (um), cells
     - start and end
   * - maximum
     - 16
     - 6.798
     - 0.658
     - 2.066
     - 1.889
     - 0.231
     - 0.000
     - 0.000
     - 0.483
     - 809, 13
     - ``u_corr_peak.peak_maximum[2]`` to ``held_read_data``
   * - mean
     - 16
     - 9.340
     - 0.641
     - 0.561
     - 0.984
     - 0.109
     - 0.000
     - 0.000
     - 0.490
     - 304, 5
     - ``u_corr_peak.mean_held[4]`` to ``held_read_data[19]``

Both fields fit one cycle of 12.5 ns with more than 1.25 ns of margin (``crossing: both fields fit one cycle of
12.5 ns with 1.25 ns or more``), so neither is registered beside the register side. The maximum's path is the longer:
the capture flip-flops stand beside the peak unit and their bits pass the register side's read select and merge in
13 cells over 809 um, of which the wire takes 1.889 ns. With ideal clocks the skew is 0; the routed design's clk_smp
skew of at most about 0.5 ns (section Timing) stays far inside the margin. The worst routed read paths are in section
Timing.

Spare plan and reach
--------------------

The spare cells stand where changes land and each group has a ``buf_4`` (doc/plan.rst, section Compact derivative
respun). ``make compact-peak-reach`` (flow/spare_reach.py) measures the routed layouts of release 1.5 and of the
respin at release 1.6's measured wire value, 0.3 fF per um of Manhattan distance: for each flip-flop of the register
side and of the peak unit, the free spare logic cells within the reach of its output at the slew limit of the slow
corner, and the reach of the drive-4 repeaters.

.. list-table:: free spare logic cells within the slew reach of each flip-flop's output, routed layouts (``make compact-peak-reach``)
   :header-rows: 1

   * - layout
     - flip-flops of
     - count
     - min
     - median
     - max
     - with none in reach
   * - release 1.5
     - register side
     - 258
     - 0
     - 33
     - 279
     - 27
   * - respin
     - register side
     - 258
     - 10
     - 60
     - 341
     - 0
   * - release 1.5
     - peak unit
     - 3,859
     - 0
     - 18
     - 261
     - 3
   * - respin
     - peak unit
     - 3,875
     - 1
     - 20
     - 325
     - 0
   * - release 1.5
     - PEAK's source registers (``best``, ``mean_held``)
     - 17
     - 16
     - 18
     - 18
     - 0
   * - respin
     - PEAK's registers (``peak_maximum``, ``mean_held``)
     - 33
     - 31
     - 40
     - 170
     - 0

.. list-table:: spare logic cells and the reach of the strongest spare repeater
   :header-rows: 1

   * - layout
     - spare logic cells
     - strongest repeater
     - its reach
   * - release 1.5
     - 612
     - ``inv_2`` (136)
     - 333 um
   * - respin
     - 740
     - ``buf_4`` (74, one a group)
     - 563 um

Every flip-flop of the register side and of the peak unit now has a free spare logic cell within its reach; in
release 1.5, 27 of the register side's (its north strip, where release 1.6's drivers of bits 24 to 31 stand) and 3 of
the peak unit's had none. The register side's median rises from 33 to 60 cells and the PEAK registers' from 18 to
40, and a ``buf_4`` of each group carries a hop of up to 563 um at the slow corner's slew limit against 333 um for
release 1.5's ``inv_2``. The figures are from ``make compact-peak-handoff`` of the release run (runs/release.rst,
Release 1.7). At the first placement the same script gave a register-side median of 60 and
the peak unit 5 flip-flops with none in reach, which the routed layout closes.

The spare list (``make compact-peak-spares``, ``alyssum_sync_spares.csv`` of the hand-off) is written from the routed
DEF and checked against it and against the committed runs/compact_peak_spares.csv; a copy without one spare cell fails
the check, as it must.

Timing against release 1.5 and release 1.6
------------------------------------------

.. list-table:: worst setup / hold slack of the flow's final timing (ns)
   :header-rows: 1

   * - scene
     - derivative, release 1.5
     - PEAK change, release 1.6
     - respin, release 1.7
   * - func ss_100C_1v60
     - 0.393 / 0.294
     - -2.339 / 0.290
     - 0.193 / 0.264
   * - func tt_025C_1v80
     - 4.023 / 0.158
     - 4.029 / 0.156
     - 3.766 / 0.153
   * - func ff_n40C_1v95
     - 4.456 / 0.073
     - 4.460 / 0.067
     - 4.345 / 0.069
   * - shift ss_100C_1v60
     - 15.934 / 0.368
     - 15.903 / 0.355
     - 14.661 / 0.395
   * - shift tt_025C_1v80
     - 17.082 / 0.174
     - 17.065 / 0.174
     - 16.596 / 0.201
   * - shift ff_n40C_1v95
     - 17.586 / 0.083
     - 17.578 / 0.083
     - 17.376 / 0.107

The columns are the flow's final slack tables (``final/slack.rpt`` of ``build/compact/flow``,
``build/compact_eco/flow`` and ``build/compact_peak/flow``, one corner a session on extracted parasitics); the
respin's is from the release run's build of fd0a66e, whose routed DEF and netlist equal those of the working build,
and the other two from the builds of release 1.6's scripts (runs/compact_eco.rst). Sign-off's own figures, which count
the port budgets from the mean clock arrival, are in section Sign-off record.

The respin meets setup at func ss by 0.193 ns, 0.200 ns less than release 1.5. Its ten worst paths at func ss (``make
compact-peak-paths``) are in the matched filter, the resampler, the carrier loop and the peak unit's energy search,
none on PEAK's read path. Split as release 1.5's are, the worst runs from ``u_corr_mf.group_carry[0][0][1][6]`` to
``u_corr_mf.filter_i[14]``: start 0.657, logic 9.446, wire 0.624, data derate 0.536, clock derate 0.202, skew 0.008
and setup 0.464 ns. Against release 1.5's worst (logic 9.376, wire 0.428 ns, runs/compact.rst, section Worst paths)
it has 0.070 ns more logic and 0.196 ns more wire: the new synthesis and placement set it, not PEAK, and the ten
worst now spread over the resampler, the carrier loop and the peak unit besides the matched filter. Hold is met at every corner, thinnest at func ff (0.069 ns from ``ahb_hwdata[24]`` to the bus side's
write-data register, a port path).

.. list-table:: clocks and hold buffers of the routed respin (``make compact-peak-checks``, functional mode)
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_smp insertion, skew (ns), 11,188 sinks
     - 2.991, 0.331
     - 1.652, 0.202
     - 1.107, 0.145
   * - clk_fec insertion, skew (ns), 354 sinks
     - 1.251, 0.100
     - 0.699, 0.064
     - 0.472, 0.045
   * - clk_ahb insertion, skew (ns), 103 sinks
     - 1.209, 0.076
     - 0.662, 0.051
     - 0.441, 0.038
   * - hold buffers
     - 300 cells, 2,200.9 um2, 0.26% of 850,897.3 um2
     - the same
     - the same

Release 1.5's derivative had clk_smp at 3.007 ns with 0.457 ns skew at ss and 289 hold buffers (0.19%)
(runs/compact.rst).

Gate simulation and patience
----------------------------

The bench's wrap run saturates MISSES with 65,539 late descriptors, about 2.56 million ``clk_smp`` cycles, and cannot
be shortened (doc/design_review.rst, row P1). Its time was measured inside sign-off's own gate simulation of the
respin's routed netlist, from all four starts, in a run of the gate simulation alone with patience 4 (``--only gatesim
-j 8 --out build/signoff/compact-peak-gatesim``): PASS, 24 of 24 items in 2,386 s.

.. list-table::
   :header-rows: 1

   * - start
     - wrap run on the routed netlist (s)
     - wrap run on the synthesized netlist (s)
   * - seed 1
     - 2,022.9
     - 217.9
   * - seed 2
     - 2,057.3
     - 234.3
   * - seed 3
     - 2,058.8
     - 233.9
   * - ones
     - 2,051.7
     - 245.4

The slowest start took 2,059 s, against the gate simulation's time-out of 20 minutes at patience 1. Half again is
3,088 s (51.5 minutes), so the configuration sets patience 3 (60 minutes), with this reason written in it. Patience
multiplies every check's time-out, so a check that hangs takes up to three times as long to stop. The gate
simulation is now the longest group of the sign-off: 2,771 s in the release run against the derivative's 1,044 s
(runs/compact.rst), so the respin's sign-off takes about 46 minutes, where the derivative's DRC, at about 42
minutes, set its length (README, section Sign-off time and memory).

In the release run, with the other groups running beside it, the wrap run took longer than alone:

.. list-table::
   :header-rows: 1

   * - start
     - wrap run on the routed netlist (s)
     - on the synthesized netlist (s)
   * - seed 1
     - 2,146.0
     - 213.3
   * - seed 2
     - 2,153.5
     - 223.2
   * - seed 3
     - 2,166.1
     - 225.0
   * - ones
     - 2,211.7
     - 216.5

The slowest start, 2,212 s, is 61% of the 60 minutes that patience 3 gives; half again would be 3,318 s, still
inside them. The project's own gate simulation of the timing netlist (``make compact-peak-handoff``, gate-sim) ran
the wrap run in 609 s, since it runs one start alone with another simulator.

Sign-off record
---------------

Excerpt of the release run (``make signoff-compact-peak SIGNOFF_FLAGS=--release`` in the release clone at 276215b,
2026-12-22, 13:58 to 14:45; notes left out):

::

    PASS  bench        18 of 18 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  electrical   19 of 19 items passed, 317 s
    PASS  slack        45 of 45 items passed, 332 s
    PASS  coverage     3 of 3 items passed, 360 s
    PASS  mutants      14 of 14 items passed, 375 s
    PASS  frozen       4 of 4 items passed, 424 s
    PASS  clocks       16 of 16 items passed, 592 s
    PASS  ir           2 of 2 items passed, 717 s
    PASS  rtl          7 of 7 items passed, 1144 s
    PASS  lvs          11 of 11 items passed, 1266 s
    PASS  drc          3 of 3 items passed, 2034 s
    PASS  gatesim      24 of 24 items passed, 2771 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS alyssum_sync_compact_peak: 31 passed; not applicable: rebuilt, levels, faults

From its report: equivalence of the routed netlist with the synthesized one for 68 of 68 outputs and 11,478 of
11,478 registers (next states, clocks, resets); frozen ports, pins, pin order and outline with 0 changes against
release 1.5's routed DEF; LVS over 175,347 instances, 78,371 nets and 246 ports with no open or short; IR drop 0.104%
(1.86 mV) on VPWR and 0.045% on VGND; lines 98.5% and branches 97.2% covered; 26 of 30 and 18 of 20 mutants
caught (the survivors are release 1.6's, runs/compact_eco.rst, section Mutants); no pin over the slew or load limit
at any corner. Its figures equal the record's in runs/signoff.csv:

::

    figures: bench_burst_mbaud=76.19 synth_cells=55044 die_area_um2=2.9995e+06 core_area_um2=2.7789e+06
    cell_area_um2=8.509e+05 wire_length_um=3.2418e+06 power_mw=91.644 period_ns=12.5 setup_slack_ns=0.29139
    hold_slack_ns=0.070734 timed_endpoints=49313 exceptions=20 excepted_endpoints=2714 max_delays_ns=64.404

Worst slack per scene from the sign-off's timing reports (setup / hold, ns): func 0.291 / 0.388 at ss, 3.677 /
0.158 at tt, 4.351 / 0.071 at ff; shift 14.560 / 0.388, 16.510 / 0.198, 17.313 / 0.100. Release 1.5's sign-off read
0.446 and 0.047 ns (runs/compact.rst), release 1.6's -2.400 ns at func ss (runs/compact_eco.rst).

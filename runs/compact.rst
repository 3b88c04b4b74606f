Compact derivative: layout and sign-off
=======================================

The derivative of release 1.5 is release 1.3's RTL and bench laid out anew in a die of at most 3,000,000 um2
(doc/plan.rst, section Compact derivative). Its synthesis is the ECO's resynthesis of release 1.3's sources
(``build/eco/synth``, 54,804 cells). This record gives each run that decided something, in order, and the derivative
against release 1.3. The floorplan trials that chose the outline, north row and region densities are in
runs/compact_floorplan.rst.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it decided
   * - floorplan trials A157 to A150n, 2026-12-21, 24 placement draws to global route at 4 threads
       (runs/compact_floorplan.rst)
     - 1.50 to 1, the north channel at 113 um with the north pins over it, padding 2 sites beside the correlator's
       cells and none beside the rest, routability ceiling 0.85, draw 3. Trial B157p stopped in the floorplan
       (its south pins did not fit their shorter stretch), which led to the pins' fix. No trial reached a global
       route without overflow
   * - ``make compact-final`` on the settings of fcc7161 (placement at 4 threads, the rest at 8): floorplan to
       GDS and the slack table in about 8.5 minutes
     - global route: 52 tracks of overflow, 49 after its repairs (the same as the trial's draw), detailed route
       with no violation and no antenna fault, flow's setup at func ss 0.393 ns, hold at func ff 0.073 ns
   * - ``make compact-checks``
     - every check passed: clocks (insertion and skew below), flow checks in both modes, the floorplan check
       (54.5% of the core less the macros, die 1.517 to 1, band 485.5 um, eight chains), its run on a 2.0 to 1
       outline, which failed as it must, the four-state reset simulation, scan shift through all eight chains on
       the routed netlist (11,462 flops, 7 lockup latches), the timing loop (7 stages, limit 8) and the recovery
       and removal of ``rst_ahb_n``
   * - ``make compact-handoff`` (30 min)
     - every view written; the hand-off check reproduced the block's slack in all six scenes, each of its three
       broken inputs failed, release 1.3's twelve bench runs passed on the timing netlist (76.19 Mbaud) and the
       broken workload run failed; the spare-cell list (816 cells in 68 groups) matched the routed DEF and a list
       without one spare cell failed
   * - ``signoff run signoff/alyssum_sync_compact.toml --record`` on that layout (42 min, beside the hand-off
       views and CI)
     - SIGNOFF PASS, 30 passed; not applicable: rebuilt, levels, faults, record. Its figures are runs/signoff.csv's
       rows ``alyssum_sync_compact`` (commit b5dda95)
   * - ``make final eco-final grade84-final released-digests`` in the working build after the floorplan and
       spare-cell scripts changed (16 min 43 s)
     - release 1.2, release 1.3 and the 84 MHz grade rebuilt to the routed DEF and final netlist, byte for byte,
       that their release runs signed off (6 of 6 digests equal), and the check failed on a changed netlist

The layout was built on the scripts and settings of commit fcc7161. The later commits up to b5dda95 changed no
layout input but a comment in flow/spares.tcl, after which detailed placement ran again and wrote the same
database, so that no later stage ran again.

Sign-off record
---------------

Excerpt of the record run (``signoff run signoff/alyssum_sync_compact.toml --record``, 2026-12-21, build of the
settings of fcc7161):

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        18 of 18 items passed, 45 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  mutants      15 of 15 items passed, 215 s
    PASS  placement    4 of 4 items passed, 282 s
    PASS  crossings    7 of 7 items passed, 311 s
    PASS  equiv        6 of 6 items passed, 409 s
    PASS  slack        45 of 45 items passed, 485 s
    PASS  frozen       2 of 2 items passed, 646 s
    PASS  routing      6 of 6 items passed, 822 s
    PASS  clocks       16 of 16 items passed, 826 s
    PASS  ir           2 of 2 items passed, 962 s
    PASS  gatesim      24 of 24 items passed, 1044 s
    PASS  rtl          7 of 7 items passed, 1226 s
    PASS  lvs          11 of 11 items passed, 1427 s
    PASS  drc          3 of 3 items passed, 2530 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS alyssum_sync_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_burst_mbaud=76.19 synth_cells=54804 die_area_um2=2.9995e+06 cell_area_um2=8.5327e+05
    power_mw=91.337 setup_slack_ns=0.44567 hold_slack_ns=0.046525

The structure, equivalence and crossings checks took the spare cells without an entry: non-scan flip-flops with a
tied input and an open output, and tie and logic cells with open outputs. The rtl check rests 588 of 34,768
compare points on 20,000 random cycles (``u_corr_peak.energy_inside`` among them); release 1.3's release run rested 585.

Worst paths
-----------

The ten worst setup paths at func ss on the extracted parasitics, split as in runs/worst_paths.rst (``make
compact-paths``; launch cell, logic and wire without derate, data and clock derate, true skew and setup time, ns):

::

    #   slack  start  logic  wire   data_derate  clock_derate  skew   setup  endpoint
    1   0.393  0.748  9.376  0.428  0.528        0.155         0.042  0.456  u_corr_mf.group_sum[0][3][0][2]
    2   0.401  0.843  8.895  0.844  0.529        0.150         0.000  0.465  u_corr_mf.group_sum[1][2][3][7]
    3   0.409  0.642  8.849  0.910  0.520        0.180         0.129  0.481  u_corr_mf.group_sum[0][2][2][2]
    4   0.417  0.750  8.689  1.026  0.523        0.180         0.076  0.464  u_corr_mf.group_sum[1][1][1][7]
    5   0.422  0.695  8.573  1.208  0.524        0.172         0.058  0.470  u_corr_mf.group_sum[0][1][1][3]
    6   0.437  0.706  8.797  0.865  0.518        0.176         0.152  0.476  u_corr_mf.group_sum[1][2][1][4]
    7   0.440  0.633  8.723  1.131  0.524        0.173         0.036  0.469  u_corr_mf.group_sum[0][1][2][7]
    8   0.447  0.699  9.001  0.662  0.518        0.179         0.151  0.472  u_corr_mf.group_sum[0][3][2][7]
    9   0.449  0.858  8.609  0.904  0.519        0.151         0.169  0.464  u_corr_mf.group_sum[1][3][0][7]
    10  0.451  0.858  8.630  0.950  0.522        0.154         0.102  0.463  u_corr_mf.group_sum[1][1][0][7]

Every one runs from a tap-sign register of the matched filter (``u_corr_mf.taps``) to a group sum, with 0.43 to
1.21 ns of wire. The carrier derotator, release 1.3's worst path, is not among them: the shorter distances of the
smaller core brought it above 0.451 ns. Sign-off, which counts the port budgets from the mean clock arrival, reads
0.446 ns at func ss. The worst hold paths at func ff start at the descriptor, AHB and sample inputs
(``desc_valid`` 0.073 ns by the flow, 0.047 ns by sign-off), and in shift mode the worst is the logic-free hop from
``u_smp_input.decim_i[19]`` into the matched filter's sample history (0.083 ns at ff).

Release 1.3 and the derivative
------------------------------

Release 1.3's figures are those of its release run (commit 9d81ffc, runs/release.rst) and its hand-off report; the
derivative's are those of its record run and of the build of b5dda95 above. Slack is sign-off's, per mode and
corner (setup / hold, ns). Insertion delay and skew are the mean and the spread of the clock arrivals at the
registers, extracted parasitics (``make clocks``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - compact derivative
   * - die
     - 2,265.50 x 1,455.20 um, 3,296,756 um2
     - 2,133.02 x 1,406.24 um, 2,999,538 um2
   * - core
     - 2,204.78 x 1,389.92 um
     - 2,072.30 x 1,340.96 um
   * - aspect of the die
     - 1.557
     - 1.517
   * - utilization, plan's basis (placed standard cells over the core less the macros, floorplan check)
     - 45.5% at detailed placement
     - 54.5% at detailed placement, spare cells included
   * - utilization, sign-off's basis (cells and macros over the core)
     - 72.3%
     - 79.5%
   * - band between the macro rows
     - 534.5 um
     - 485.5 um
   * - setup / hold, func ss
     - 0.427 / 0.261
     - 0.446 / 0.285
   * - setup / hold, func tt
     - 3.967 / 0.101
     - 4.000 / 0.130
   * - setup / hold, func ff
     - 4.422 / 0.032
     - 4.442 / 0.047
   * - setup / hold, shift ss
     - 13.240 / 0.354
     - 15.999 / 0.350
   * - setup / hold, shift tt
     - 15.791 / 0.183
     - 17.106 / 0.174
   * - setup / hold, shift ff
     - 16.854 / 0.095
     - 17.599 / 0.084
   * - ``clk_smp`` insertion, skew (ss / tt / ff)
     - 3.166, 0.348 / 1.753, 0.192 / 1.175, 0.138
     - 3.007, 0.457 / 1.670, 0.226 / 1.120, 0.157
   * - ``clk_fec`` insertion, skew (ss / tt / ff)
     - 1.210, 0.102 / 0.672, 0.061 / 0.455, 0.047
     - 1.359, 0.204 / 0.748, 0.111 / 0.500, 0.075
   * - ``clk_ahb`` insertion, skew (ss / tt / ff)
     - 1.167, 0.101 / 0.642, 0.057 / 0.432, 0.040
     - 1.206, 0.081 / 0.675, 0.057 / 0.461, 0.045
   * - hold buffers
     - 469 cells, 3,363 um2, 0.39%
     - 289 cells, 1,625 um2, 0.19%
   * - standard-cell area, placed cells (final netlist)
     - 857,713 um2, 71,188
     - 853,271 um2, 67,937
   * - spare cells
     - none
     - 816 in 68 groups (1.2% of the placed cells): 68 tie cells, 612 logic cells, 136 flip-flops (clk_smp 122,
       clk_fec 12, clk_ahb 2)
   * - wire length, vias
     - 3.618 m, 591,156
     - 3.221 m, 539,364
   * - power on the workload
     - 92.5 mW
     - 91.3 mW
   * - static IR drop, worst rail
     - 0.072% (1.29 mV)
     - 0.104% (1.88 mV)
   * - global-route overflow, before and after its repairs
     - 9, 6 tracks
     - 52, 49 tracks
   * - layout run time
     - release 1.2's layout from detailed placement to the final views in about 7 minutes and release 1.3's ECO
       stage in 63 s (rebuild of this session, beside other runs)
     - about 8.5 minutes from floorplan to the final views (``make compact-final``)
   * - sign-off run time
     - 53 min (release run of 9d81ffc)
     - 42 min (record run)

The targets of the base grade hold with margin: insertion delay at most 3.5 ns (``clk_smp`` 3.007 ns at ss) and
4.0 ns (``clk_ahb``), skew at most 0.6 ns (``clk_smp`` 0.457 ns) and 0.8 ns, hold buffers under 8% of the
standard-cell area, IR drop under 2% per rail, 76.0 Mbaud on the workload (76.19). The smaller core shortened the
wires by 11% and the scan clock's insertion delay at ss from 6.51 to 4.42 ns; ``clk_smp``'s skew rose from 0.348 to
0.457 ns at ss, and ``clk_fec``'s from 0.102 to 0.204 ns.

Global-route overflow
---------------------

The bar of no overflow before detailed routing is missed: 52 tracks at global route and 49 after its repairs,
against release 1.3's 9 and 6. They lie under the PN table's south-west corner (7 horizontal, 22 vertical tracks),
in the mouth of the channel between replay hi and FIFO lo (11 vertical), above replay hi's north-east corner (5
horizontal) and west of the PN table's corner (4 vertical), each gcell edge with free physical tracks. The cause is
the smaller free area: at 54.5% on the plan's basis the placer's least feasible density is 0.74, against a uniform
density of about 0.62 in release 1.3 (flow/settings.mk), and the band is 49 um lower, so the routability passes have less room to spread the crowded places
at the macro corners. Over the three draws of the chosen settings the overflow after the repairs was 114, 50 and 49
tracks (runs/compact_floorplan.rst). Detailed routing cleared it with no violation.

Pictures
--------

runs/compact.png is the routed layout (``make runs/compact.png``), runs/compact_congestion.png the placement with the
gcells that stay over capacity after the global route's repairs (``make runs/compact_congestion.png``).

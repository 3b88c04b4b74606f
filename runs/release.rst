Releases
========

Release 1.9
-----------

Release 1.9 is release 1.8 with the late judgement of queued descriptors extended to every state of the correlator,
laid out anew in release 1.5's slot with release 1.8's settings (runs/release19.rst). It holds one design; release
1.8's layout is outside its build and is rebuilt at 932f26e. Its release run is one ``make signoff`` in one fresh
clone.

The release run used a fresh clone of 9dca3cc with an empty build folder (2026-12-23, 04:01 to 06:31), on a machine
of 15 cores and 47 GB:

- ``make compact-peak-final THREADS=8 BACKEND_THREADS=8`` (8 min, 04:01 to 04:09): release 1.2's floorplan, release
  1.5's layout (its slot) and release 1.9 to their final views. The routed DEF and final netlist equal the working
  build's (sha256 745c7e0e... and 7d263b88...); ``make final gds final_timing`` with the same threads then built
  release 1.2 (4 min);
- a record sign-off there, before the clone was moved beside the project's folder, where the lock is compared, gave
  SIGNOFF PASS with 29 passed and the lock not compared; its mutant draw left survivor 0, for which a650cd1 adds the
  boundary descriptors (runs/release19.rst, Mutants);
- after a650cd1 and 474582e were pulled into the clone (the source copy was made again; synthesis gave the same
  netlist, so no layout stage ran again), the sign-off record, ``signoff run signoff/alyssum_sync_compact_peak.toml
  --record -j 8`` (33 min, 04:57 to 05:31): SIGNOFF PASS, 30 passed, committed as 55ec5a7 (runs/signoff.csv);
- after 55ec5a7 was pulled into the clone, ``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_FLAGS=--release`` (58
  min, 05:33 to 06:31): the sign-off with the release bars (35 min), then ``make compact-peak-checks
  compact-peak-handoff`` (23 min), then ``make released-digests``.

The sign-off with the release bars:

::

    PASS  ir           2 of 2 items passed, 598 s
    PASS  lvs          11 of 11 items passed, 735 s
    PASS  rtl          7 of 7 items passed, 973 s
    PASS  mutants      12 of 12 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 1247 s
    PASS  gatesim      24 of 24 items passed, 2075 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS alyssum_sync_compact_peak: 31 passed; not applicable: rebuilt, levels, faults

Its own checks all passed: ``make clocks`` in both modes (clk_smp 3.021 ns at ss with 0.520 ns skew; scan_clk's
skew over 11,679 sinks 0.551, 0.252 and 0.149 ns at ss, tt and ff; hold buffers 216 cells, 0.16%) and ``make
clocks-bad`` failing at every corner as it must, the flow checks in both modes, the floorplan check with the slot and
its broken copy with FIFO lo moved failing, reset-x (4,825 output samples known), the scan chain description and the
shift through the eight chains on the routed netlist (11,510 flip-flops, 7 lockup latches, 1,951 shifts), the timing
loop (8 stages, limit 8) and its broken input failing with 9, reset timing at ss, tt and ff, the hand-off views with
the plain, Liberty and timing checks (six scenes) and each broken input failing, the twelve bench runs on the timing
netlist (435 s, the wrap run 381 s) with the broken workload run failing, the spare list (975 cells in 75 groups)
against the routed DEF and runs/compact_peak_spares.csv with its broken copy failing, and the spare reach.

The digest check:

::

    pass  release-1.2: build/flow/final/alyssum_sync.def equals the release run of 9d81ffc's
    pass  release-1.2: build/flow/final/alyssum_sync.v equals the release run of 9d81ffc's
    pass  compact-1.5: build/compact/flow/final/alyssum_sync.def equals the release run of b5dda95's
    pass  compact-1.5: build/compact/flow/final/alyssum_sync.v equals the release run of b5dda95's
    released digests: 4 of 4 files equal
    released-digests-bad: failed as expected on the changed netlist

Release 1.8
-----------

Release 1.8 is release 1.7's respin with the RTL mended in three places, scan_clk balanced over every sink and the
foot of the channel between replay hi and FIFO lo kept for buffers, laid out anew in release 1.5's slot
(runs/release18.rst). It holds one design; the earlier layouts, with the ECO and metal-change scripts, are outside
its build and run at 276215b. Its release run is one ``make signoff`` in one fresh clone.

The release run used a fresh clone of 01bb30c with an empty build folder (2026-12-23, 00:22 to 02:15), on a machine
of 15 cores and 47 GB:

- ``make compact-peak-final THREADS=8 BACKEND_THREADS=8`` (7 min): release 1.2's floorplan, release 1.5's layout (its
  slot) and release 1.8 to their final views. The routed DEF and final netlist equal the working build's (sha256
  76d79e97... and a938c49f...); ``make final gds final_timing`` with the same threads then built release 1.2 (4 min);
- the sign-off record there, ``signoff run signoff/alyssum_sync_compact_peak.toml --record -j 8`` (40 min): SIGNOFF
  PASS, 30 passed, committed as 932f26e (runs/signoff.csv);
- after 932f26e was pulled into the clone (whose source copy was made again: one RTL comment changed, and synthesis
  gave the same netlist, so no layout stage ran again), ``make signoff THREADS=8 BACKEND_THREADS=8
  SIGNOFF_FLAGS=--release`` (56 min, 01:19 to 02:15): the sign-off with the release bars (35 min), then ``make
  compact-peak-checks compact-peak-handoff`` (20 min), then ``make released-digests``.

The sign-off with the release bars:

::

    PASS  ir           2 of 2 items passed, 559 s
    PASS  lvs          11 of 11 items passed, 762 s
    PASS  rtl          7 of 7 items passed, 803 s
    PASS  mutants      12 of 12 items passed, 984 s
    PASS  drc          3 of 3 items passed, 1304 s
    PASS  gatesim      24 of 24 items passed, 2067 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS alyssum_sync_compact_peak: 31 passed; not applicable: rebuilt, levels, faults

Its own checks all passed: ``make clocks`` in both modes (clk_smp 3.114 ns at ss with 0.343 ns skew; scan_clk's
skew over 11,677 sinks 0.467, 0.185 and 0.127 ns at ss, tt and ff; hold buffers 254 cells, 0.16%) and ``make
clocks-bad`` failing at every corner as it must, the flow checks in both modes, the floorplan check with the slot
and its broken copy with FIFO lo moved failing, reset-x (4,825 output samples known), the scan chain description and
the shift through the eight chains on the routed netlist (11,510 flip-flops, 7 lockup latches, 1,951 shifts), the
timing loop (8 stages, limit 8) and its broken input failing with 9, reset timing at ss, tt and ff, the hand-off
views with the plain, Liberty and timing checks (six scenes) and each broken input failing, the twelve bench runs on
the timing netlist with the broken workload run failing, the spare list (962 cells in 74 groups) against the routed
DEF and runs/compact_peak_spares.csv with its broken copy failing, and the spare reach.

The digest check:

::

    pass  release-1.2: build/flow/final/alyssum_sync.def equals the release run of 9d81ffc's
    pass  release-1.2: build/flow/final/alyssum_sync.v equals the release run of 9d81ffc's
    pass  compact-1.5: build/compact/flow/final/alyssum_sync.def equals the release run of b5dda95's
    pass  compact-1.5: build/compact/flow/final/alyssum_sync.v equals the release run of b5dda95's
    released digests: 4 of 4 files equal
    released-digests-bad: failed as expected on the changed netlist

The summary line of that run printed the digest count of the broken-input check (3 of 4) in place of the check's
own (4 of 4); make signoff takes the first count since.

Release 1.7
-----------

Release 1.7 adds the compact derivative respun with PEAK (runs/compact_peak.rst) beside the five designs of release
1.6, whose layouts it keeps. Its release run is the respin's sign-off with the release bars, its own checks and
hand-off views, and the digest check of the other five designs, at one commit in one fresh clone; a single ``make
signoff`` of all six would take about 5 h 10 min to 6 h 10 min one sign-off at a time (README, section Sign-off time
and memory) and was not run.

The release run used a fresh clone of fd0a66e with an empty build folder (2026-12-22, 12:36 to 15:29), on a
machine of 15 cores and 47 GB:

- ``make final gds final_timing eco-final compact-final peak-final compact-peak-final`` with ``THREADS=8
  BACKEND_THREADS=8`` (28 min): release 1.2 and the ECO, the derivative, release 1.6's change and the respin to
  their final views. The respin's routed DEF and final netlist have the digests (sha256 a010211... and 9cb6093...) of
  the build of the same scripts on the machine that this one replaced. The clone then took f11caf4 (a make rule for the picture and
  the mask comparison, and the tools' README; no stage input changed);
- the sign-off record there, ``signoff run signoff/alyssum_sync_compact_peak.toml --record -j 8`` (52 min):
  SIGNOFF PASS, 30 passed, committed as 276215b (runs/signoff.csv and a reason in signoff/pending);
- after 276215b was pulled into the clone, ``make signoff-compact-peak SIGNOFF_FLAGS=--release THREADS=8
  BACKEND_THREADS=8``: the sign-off with the release bars (46 min 17 s), then ``make compact-peak-checks
  compact-peak-handoff`` (35 min; 1 h 21 min for the whole command, 13:58 to 15:20);
- ``make released-digests`` (7 min, with the 84 MHz grade built anew).

One earlier start of the record on the same machine's predecessor was not used: its layout checks stopped because the
configuration names the SRAM LEF copies under build/flow/lib, which only release 1.2's rules made; since fd0a66e
every ``make signoff-*`` target makes them.

The sign-off with the release bars:

::

    PASS  equiv        6 of 6 items passed, 299 s
    PASS  electrical   19 of 19 items passed, 317 s
    PASS  slack        45 of 45 items passed, 332 s
    PASS  frozen       4 of 4 items passed, 424 s
    PASS  lvs          11 of 11 items passed, 1266 s
    PASS  drc          3 of 3 items passed, 2034 s
    PASS  gatesim      24 of 24 items passed, 2771 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS alyssum_sync_compact_peak: 31 passed; not applicable: rebuilt, levels, faults

Its own checks all passed: ``make clocks`` (clk_smp 2.991 ns at ss with 0.331 ns skew, 1.652 and 1.107 ns at tt and
ff; clk_fec 1.251 ns and clk_ahb 1.209 ns at ss; hold buffers 300 cells, 0.26%), the flow checks in both modes, the
floorplan check with the slot (244 of 244 pins as copied, the macros at the slot's places, every group within its
stretch) and its broken copy with FIFO lo moved 40 um west failing as it must, reset-x (4,825 output samples known),
the scan chain description and the shift through the eight chains on the routed netlist (11,478 flip-flops, 7 lockup
latches, 1,947 shifts), the timing loop (7 stages), reset timing at ss, tt and ff, the hand-off views with the
plain, Liberty and timing checks (six scenes, the hand-off timer within 5 ps of the flow's hold), each broken input
failing as it must, the twelve bench runs of release 1.6's bench on the timing netlist (76.19 Mbaud; the wrap run in
650 s, 700 s in all) with the broken workload run failing, the spare list (962 cells in 74 groups) checked against
the routed DEF and against runs/compact_peak_spares.csv with its broken copy failing, and the spare reach
(runs/compact_peak.rst, section Spare plan and reach).

The digest check:

::

    pass  release-1.2: build/flow/final/alyssum_sync.def equals the release run of 9d81ffc's
    pass  release-1.2: build/flow/final/alyssum_sync.v equals the release run of 9d81ffc's
    pass  release-1.3: build/eco/flow/final/alyssum_sync.def equals the release run of 9d81ffc's
    pass  release-1.3: build/eco/flow/final/alyssum_sync.v equals the release run of 9d81ffc's
    pass  grade-84: build/grade84/flow/final/alyssum_sync.def equals the release run of dc97fc4's
    pass  grade-84: build/grade84/flow/final/alyssum_sync.v equals the release run of dc97fc4's
    pass  compact-1.5: build/compact/flow/final/alyssum_sync.def equals the release run of b5dda95's
    pass  compact-1.5: build/compact/flow/final/alyssum_sync.v equals the release run of b5dda95's
    pass  peak-1.6: build/compact_eco/flow/final/alyssum_sync.def equals the release run of b811884's
    pass  peak-1.6: build/compact_eco/flow/final/alyssum_sync.v equals the release run of b811884's
    released digests: 10 of 10 files equal
    released-digests-bad: failed as expected on the changed netlist

Release 1.6
-----------

Release 1.6 adds the PEAK change on the compact derivative (runs/compact_eco.rst), which is not signed off, beside
the four designs of release 1.5, whose layouts it keeps. A single ``make signoff`` of all five configurations side
by side would take about 4 h 25 min to 5 h 20 min on this machine, one sign-off at a time; after the change's three
attempts it could not land within the session, so release 1.6's release run is the change's sign-off with the
digest check of the other four at one commit.

The release run used a fresh clone of f59717d with an empty build folder (2026-12-22, 04:52 to 06:13):

- ``make eco-final peak-final`` (21 min): release 1.2 and the ECO to their final views, the derivative from its
  floorplan to GDS, the change's assignment, reconnection and route, antenna stage and final views. The change's
  routed DEF and final netlist are byte for byte those of the working build, whose sign-off record is
  runs/signoff.csv's ``alyssum_sync_compact_eco`` rows;
- ``make peak-checks peak-handoff`` (46 min);
- after the record's commit b811884 (runs/signoff.csv and signoff/pending only) was pulled into the clone,
  ``signoff run signoff/alyssum_sync_compact_eco.toml --release -j 8`` (40 min 42 s) and ``make released-digests``
  (7 min 12 s, with the grade built anew).

Four earlier starts in fresh clones were stopped and not used. In c00f89f the change's assignment named the
derivative's final views with no rule that a fresh clone could follow; in ed159d0 the rule added for them overrode the
derivative's own final rules; in d0e6d83 the sign-off refused --record together with --release, and its layout came
from the route stage as then committed, which still let the router add antenna cells; and 8a4c8d5 was stopped when
it was found that the route and antenna stages' changes had not been committed. f59717d holds them.

The change's sign-off with the release bars fails on the items that ``signoff/pending`` lists, as the release bars
fail every open item, and passes everything else, the record of the same figures included:

::

    PASS  frozen       7 of 7 items passed, 493 s
    PASS  equiv        6 of 6 items passed, 599 s
    FAIL  electrical   7 of 19 items passed, 619 s
            fail slew/func/ss_100C_1v60: 331 pins over; worst spare_clk_smp_g48_inv_2_0/A 5.668 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 9 pins over; worst u_ahb_regs.u_register_side._1077_/Y 174.5 fF
    FAIL  slack        44 of 45 items passed, 626 s
            fail setup/func/ss_100C_1v60: -2.3999 ns (at least 0), u_ahb_regs.u_register_side.state[2]$_DFFE_PP0P_/Q
            to u_ahb_regs.u_register_side.held_read_data[31]$_DFFE_PP_/D
    PASS  lvs          11 of 11 items passed, 1310 s
    FAIL  gatesim      23 of 24 items passed, 2192 s
            fail final/test=wrap,seed=12: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    PASS  drc          3 of 3 items passed, 2430 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL alyssum_sync_compact_eco (not signed off): 28 passed; failed: gatesim, slack, electrical

Its own checks all passed: the slew check of the flow at func and shift ss (343 pins over the limit and 9 over the
load limit on the flow's own extraction, listed and not gating), ``make clocks`` (clk_smp 3.018 ns at ss, skew
0.463 ns; hold buffers 289 cells, 0.19%, none added), reset-x, the scan shift through the eight chains on the routed
netlist (11,462 flops, seven lockup latches), the timing loop (7 stages), reset timing, the hand-off views with the
plain, Liberty and timing checks (six scenes), each broken input failing as it must, the change's twelve bench runs on
the timing netlist (76.19 Mbaud; the wrap run with the MISSES saturation in 830 s, 903 s in all) with the broken
workload run failing, the used spare list (228 cells), the free spare list (588) and the moved pins (32), each with
its broken copy failing, and the mask comparison (mcon, met1 to met4 and via to via3 change; no base or grid layer),
which passed release 1.5's GDS against itself and failed, as it must, on a copy with one cell moved by a site.

The digest check:

::

    pass  release-1.2: build/flow/final/alyssum_sync.def equals the release run of 9d81ffc's
    pass  release-1.2: build/flow/final/alyssum_sync.v equals the release run of 9d81ffc's
    pass  release-1.3: build/eco/flow/final/alyssum_sync.def equals the release run of 9d81ffc's
    pass  release-1.3: build/eco/flow/final/alyssum_sync.v equals the release run of 9d81ffc's
    pass  grade-84: build/grade84/flow/final/alyssum_sync.def equals the release run of dc97fc4's
    pass  grade-84: build/grade84/flow/final/alyssum_sync.v equals the release run of dc97fc4's
    pass  compact-1.5: build/compact/flow/final/alyssum_sync.def equals the release run of b5dda95's
    pass  compact-1.5: build/compact/flow/final/alyssum_sync.v equals the release run of b5dda95's
    released digests: 8 of 8 files equal
    released-digests-bad: failed as expected on the changed netlist

Release 1.5
-----------

Release 1.5 adds the compact derivative (runs/compact.rst) beside the base grade (release 1.3) and the 84 MHz grade
(release 1.4), whose layouts it keeps. It was released from one run in a fresh clone of b5dda95 beside the project,
with an empty build folder: ``make -k signoff-compact released-digests SIGNOFF_FLAGS=--release``, 1 h 32 min
(2026-12-21, 23:30 to 01:02). The run built the ECO's synthesis, release 1.2's floorplan and the derivative from
floorplan to GDS, then release 1.2 and the ECO to their final views, signed the derivative off, ran its own checks
and hand-off views, and last built the 84 MHz grade and compared the three released designs with the digests of
their own release runs. The derivative's routed DEF and final netlist are byte for byte those of the record run's
build in the working folder, and its sign-off figures are the record's:

::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  frozen       2 of 2 items passed, 527 s
    PASS  drc          3 of 3 items passed, 2398 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_burst_mbaud=76.19 synth_cells=54804 die_area_um2=2.9995e+06 cell_area_um2=8.5327e+05
    power_mw=91.337 setup_slack_ns=0.44567 hold_slack_ns=0.046525
    SIGNOFF PASS alyssum_sync_compact: 31 passed; not applicable: rebuilt, levels, faults

Its own checks after it all passed: ``make clocks`` (clk_smp 3.007 ns at ss, skew 0.457 ns; hold buffers 0.19%), the
flow checks in both modes, the floorplan check (54.5% of the core less the macros, die 1.517:1, band 485.5 um, eight
chains) and its run on a 2.0:1 outline, which failed as it must, reset-x, the scan shift through the eight chains on
the routed netlist (11,462 flops, seven lockup latches), the timing loop (7 stages), reset timing, the hand-off
views with the plain, Liberty and timing checks (six scenes), each broken input failing as it must, release 1.3's
twelve bench runs on the timing netlist (76.19 Mbaud, 182 s) with the broken workload run failing, and the
spare-cell list (816 cells in 68 groups) with its broken copy failing.

The digest check:

::

    pass  release-1.2: build/flow/final/alyssum_sync.def equals the release run of 9d81ffc's
    pass  release-1.2: build/flow/final/alyssum_sync.v equals the release run of 9d81ffc's
    pass  release-1.3: build/eco/flow/final/alyssum_sync.def equals the release run of 9d81ffc's
    pass  release-1.3: build/eco/flow/final/alyssum_sync.v equals the release run of 9d81ffc's
    pass  grade-84: build/grade84/flow/final/alyssum_sync.def equals the release run of dc97fc4's
    pass  grade-84: build/grade84/flow/final/alyssum_sync.v equals the release run of dc97fc4's
    released digests: 6 of 6 files equal
    released-digests-bad: failed as expected on the changed netlist

The derivative's own digests were then added to runs/released_designs.sha256 from this run's build, so that a later
release run checks it too.

Not run: a single ``make signoff`` over all four configurations at one commit. From the measured parts (2 h 24 min
for release 1.2 and the ECO, about 1 h 40 min for the grade's sign-off, checks and views, and this run) it would take
about 5 h 30 min, which leaves no hour to spare within the six hours in which a working session's results must land,
in a session that also laid the derivative out. Release 1.2, the ECO and the grade therefore rest on release 1.4's
release runs below, and this run shows their designs unchanged.

Release 1.4
-----------

Release 1.4 adds the 84 MHz grade (runs/grade84.rst) beside the base grade, release 1.3, whose layout it keeps. It
was released from two runs, each in a fresh clone beside the project with an empty build folder and
``THREADS=8``.

The base grade: ``make signoff SIGNOFF_FLAGS=--release`` on 9d81ffc, whose constraints take the clk_smp period from
``CLK_SMP_PERIOD``, took 2 h 24 min. It rebuilt release 1.2 and the ECO, and their synthesis netlists, routed DEFs
and final netlists are byte for byte those of release 1.3's release run. Release 1.2's configuration passed with 30
checks and the ECO's with 31, every record figure the same as before:

::

    PASS  drc          3 of 3 items passed, 2746 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS alyssum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 807 s
    PASS  drc          3 of 3 items passed, 3182 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS alyssum_sync-eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks after them passed as in release 1.3: ``make clocks``, reset-x, the scan shift on the placed and
routed netlists, the timing loop, reset timing, the flow checks and the floorplan check for release 1.2; for the ECO
the same on its database, its hand-off views with their checks, the broken inputs that must fail, and the twelve
bench runs on its timing netlist.

The 84 MHz grade: ``make signoff-grade84 SIGNOFF_FLAGS=--release`` on dc97fc4, after the grade's record run, took
1 h 43 min. It rebuilt release 1.2 and the ECO as prerequisites, again byte for byte, and the grade from
synthesis to GDS:

::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  crossings    7 of 7 items passed, 345 s
    PASS  frozen       4 of 4 items passed, 659 s
    PASS  gatesim      24 of 24 items passed, 1077 s
    PASS  lvs          11 of 11 items passed, 1696 s
    PASS  drc          3 of 3 items passed, 3093 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_burst_mbaud=80.02 synth_cells=60445 power_mw=94.915 period_ns=11.904 setup_slack_ns=0.39366
    hold_slack_ns=0.057628
    SIGNOFF PASS alyssum_sync_84: 31 passed; not applicable: rebuilt, levels, faults

Its own checks after it all passed: ``make clocks``, the flow checks and the floorplan check on its placed design,
reset-x, the scan shift through the eight chains on its routed netlist (six lockup latches), the timing loop (7
stages), reset timing, its hand-off views with the plain, Liberty and timing checks (six scenes), each broken input
failing as it must, the twelve bench runs on its timing netlist at 11.904 ns (80.02 Mbaud, 189 s), and the slot
check against release 1.3's abstract with its broken copy. The grade's routed DEF and synthesis netlist are byte for
byte those of the record run's build (runs/grade84.rst).

Between the two commits only the scan stitch, which leaves release 1.2's chains as they were, and the records
changed. No single ``make signoff`` of one commit was run over all three configurations.

Release 1.3
-----------

Release 1.3 is commit 3250658: release 1.2's layout with the functional ECO of the counter clear and saturation
(runs/eco_counters.rst). A fresh clone of it beside the project, with an empty build folder, ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` in 2 h 23 min: synthesis and the layout of release 1.2 to GDS, the ECO on its
routed database to GDS, release 1.2's whole sign-off with the release bars and its own checks, then the ECO
configuration's whole sign-off with the release bars, its own checks and its hand-off views with their checks and
the patched bench on its timing netlist. The CI run of 6ee4fd9 ran beside it for its first 13 minutes. Nothing
stands in ``signoff/pending``.

Release 1.2's configuration, rebuilt from its own scripts:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        45 of 45 items passed, 621 s
    PASS  ir           2 of 2 items passed, 1117 s
    PASS  lvs          11 of 11 items passed, 1789 s
    PASS  drc          3 of 3 items passed, 3147 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS alyssum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO's configuration:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 455 s
    PASS  frozen       7 of 7 items passed, 739 s
    PASS  gatesim      24 of 24 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 2889 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: cells_added=191 cells_removed=98 cells_resized=0 cells_moved=0 nets_rerouted=393
    SIGNOFF PASS alyssum_sync-eco: 31 passed; not applicable: rebuilt, levels, faults

Its mutants: 26 of 30 and 20 of 20 caught; coverage 98.5% of lines and 97.2% of branches. Both record checks
compared the run's main figures with runs/signoff.csv, written by the record runs of c1f3f64 and 715b5c3, and every
figure is the same.

The project's own checks after release 1.2's sign-off:

::

    ss_100C_1v60  clk_smp   11038     3.165     3.052     3.400     0.348 pass
    ss_100C_1v60  hold buffers 469 cells, 3363.2 um2 of 857287.2 um2 standard cells, 0.39% pass
    reset-x: PASS, 4825 output samples known, 400 clk_smp cycles after the last release
    scan-shift: PASS, 8 chains, 11462 flops, 1945 shifts at 40.0 ns
    loop-latency: PASS, 7 register stages from resampler output to lane offset (limit 8)
    reset-timing: PASS recovery and removal from rst_ahb_n met in func at ss, tt and ff
    flow check: PASS, every endpoint constrained in its mode
    floorplan check: passed

and after the ECO's:

::

    ss_100C_1v60  clk_smp   11038     3.166     3.052     3.400     0.348 pass
    ss_100C_1v60  hold buffers 469 cells, 3363.2 um2 of 857712.6 um2 standard cells, 0.39% pass
    reset-x: PASS, 4825 output samples known, 400 clk_smp cycles after the last release
    scan-shift: PASS, 8 chains, 11462 flops, 1945 shifts at 40.0 ns
    loop-latency: PASS, 7 register stages from resampler output to lane offset (limit 8)
    reset-timing: PASS recovery and removal from rst_ahb_n met in func at ss, tt and ff
    handoff check: PASS, 6 scenes
    handoff-check-bad: the plain check failed as expected
    handoff-check-bad: the liberty check failed as expected
    handoff-check-bad: the timing check failed as expected
    gate-sim: 12 runs in 223 s
    gate-sim-bad: the workload run failed as expected

The hand-off views of release 1.3 are those that ``make eco-handoff`` wrote in this run; the patched bench passed
on the ECO's timing netlist in the four-state simulator (the workload at 76.19 Mbaud, the wrap run in 178 s).

For the top, release 1.3 changes nothing at the block's edge; its timing views, netlists and GDS are new, and the
chain order is unchanged (doc/integration.rst, Release 1.3).

Open at the release, as the README lists: 6 tracks of global-route overflow after the repairs, in release 1.2's
layout and after the ECO's repair round (runs/global_route.rst); the surviving mutants of both draws
(runs/mutants.rst); MISSES, which the bench does not saturate (runs/eco_counters.rst); and the SRAM figures that rest
on typical-only views.

Release 1.2
-----------

Release 1.2 is commit c999f53, the layout of the third round of the global-route work with the clock balance of
the routed-design repair. A fresh clone of it with an empty build folder ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in 37 minutes: synthesis, the layout to GDS, the whole sign-off with the release
bars, and the project's own checks. Nothing stands in ``signoff/pending``.

::

    PASS  slack        45 of 45 items passed, 326 s
    PASS  ir           2 of 2 items passed, 675 s
    PASS  lvs          11 of 11 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 1882 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS alyssum_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared the main figures with runs/signoff.csv, which the record run of c1f3f64 wrote
(runs/signoff_record3.rst); c999f53 adds only that file to c1f3f64, and the global route, the clock report and the
final slack table came out the same (9 and 6 tracks of overflow; clk_smp 3.165 ns at ss with a skew of 0.348 ns;
hold 0.038 ns at func ff).

The project's own checks after it:

::

    ss_100C_1v60  clk_smp   11038     3.165     3.052     3.400     0.348 pass
    ss_100C_1v60  clk_fec     343     1.210     1.127     1.228     0.102 pass
    ss_100C_1v60  clk_ahb      99     1.167     1.088     1.188     0.101 pass
    ss_100C_1v60  hold buffers 469 cells, 3363.2 um2 of 857287.2 um2 standard cells, 0.39% pass
    reset-x: PASS, 4825 output samples known, 400 clk_smp cycles after the last release
    scan chains: PASS, 8 chains, 11462 flops, 6 lockup latches, lengths 1432 1433 1433 1433 1432 1433 1433 1433
    scan-shift: PASS, 8 chains, 11462 flops, 1945 shifts at 40.0 ns
    loop-latency: PASS, 7 register stages from resampler output to lane offset (limit 8)
    reset-timing: PASS recovery and removal from rst_ahb_n met in func at ss, tt and ff
    flow check: PASS, every endpoint constrained in its mode
    floorplan check: passed

The hand-off views, their checks, the bench on the routed netlist and the worst-path report were made on the
record run's build, whose scripts are those of c999f53: ``make handoff``, ``make handoff-check`` (six scenes within
1 ps of setup and hold), ``make handoff-check-bad`` (all three checks failed as they must), ``make gate-sim`` (12
runs pass in 38 s, 76.19 Mbaud), ``make gate-sim-bad`` (fails as it must), ``make scan-shift-routed-bad`` (five
broken inputs fail) and ``make worst-paths``.

Against release 1.1 the top sees the same outline, pins and power grid, and a new routed layout, netlist, timing
views and constraints: the clock arrivals folded into the port delays (doc/integration.rst, Constraints) are up to
0.32 ns earlier. The chains keep their lengths, but the stitch follows the new placement, so their order and the
domain segments of chains 5 and 6 changed, and the chain description must be taken again.

Open at the release, as the README lists: 6 tracks of global-route overflow after the repairs
(runs/global_route.rst), three surviving mutants that no port can show (runs/mutants.rst), and the SRAM figures that
rest on typical-only views.

Release 1.1
-----------

Release 1.1 is commit 826898f, the layout of the second round of the global-route work. A fresh clone of it with
an empty build folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in 31 minutes: synthesis, the layout
to GDS, the whole sign-off with the release bars, and the project's own checks. Nothing stands in
``signoff/pending``.

::

    PASS  slack        45 of 45 items passed, 269 s
    PASS  ir           2 of 2 items passed, 551 s
    PASS  lvs          11 of 11 items passed, 892 s
    PASS  drc          3 of 3 items passed, 1545 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS alyssum_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared the main figures with runs/signoff.csv, which the record run of 78043dd wrote
(runs/signoff_record2.rst); the layout stages of 826898f are those of 78043dd, and the global route, the
clock report and the final slack table came out the same (11 and 9 tracks of overflow; clk_smp 3.271 ns at ss;
hold 0.054 ns at func ff).

The project's own checks after it:

::

    ss_100C_1v60  clk_smp   11038     3.271     3.079     3.437     0.359 pass
    ss_100C_1v60  clk_fec     343     1.259     1.191     1.270     0.080 pass
    ss_100C_1v60  clk_ahb      99     1.214     1.099     1.259     0.160 pass
    ss_100C_1v60  hold buffers 471 cells, 3388.2 um2 of 839507.7 um2 standard cells, 0.40% pass
    reset-x: PASS, 4825 output samples known, 400 clk_smp cycles after the last release
    scan chains: PASS, 8 chains, 11462 flops, 6 lockup latches, lengths 1432 1433 1433 1433 1432 1433 1433 1433
    scan-shift: PASS, 8 chains, 11462 flops, 1945 shifts at 40.0 ns
    loop-latency: PASS, 7 register stages from resampler output to lane offset (limit 8)
    reset-timing: PASS recovery and removal from rst_ahb_n met in func at ss, tt and ff
    flow check: PASS, every endpoint constrained in its mode
    floorplan check: passed

The hand-off views, their checks, the bench on the routed netlist and the worst-path report were made on the record
run's build with the scripts of f876553, which 826898f holds: ``make handoff``, ``make handoff-check`` (six scenes
within 1 ps of setup and 1 ps of hold), ``make handoff-check-bad`` (all three checks failed as they must), ``make
gate-sim`` (12 runs pass in 40 s, 76.19 Mbaud), ``make gate-sim-bad`` (fails as it must), ``make
scan-shift-routed-bad`` (five broken inputs fail) and ``make worst-paths``. ``make ci`` on a fresh clone of
826898f with an empty HOME ended ``13 passed, 0 failed`` in 349 s.

Against release 1.0 the top sees new positions of the AHB and descriptor pins on the north edge (doc/integration.rst,
Outline and pins), met4 straps 55.2 um apart in the abstract, and the timing netlist with the antenna diodes kept.

Open at the release, as the README lists: 9 tracks of global-route overflow after the repairs
(runs/global_route.rst), clk_smp insertion of 3.271 ns against the 3.2 ns aimed at (within the 3.5 ns limit), three
surviving mutants that no port can show (runs/mutants.rst), and the SRAM figures that rest on typical-only views.

Release 1.0
-----------

Release 1.0 is commit 881c206. A fresh clone of it with an empty build folder ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in 41 minutes: synthesis, the layout to GDS, the whole sign-off with the release bars,
and the project's own checks. Nothing stands in ``signoff/pending``.

::

    PASS  slack        45 of 45 items passed
    PASS  lvs          11 of 11 items passed, 987 s
    PASS  drc          3 of 3 items passed, 1554 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS alyssum_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The report marks the run as a release run with no check left out. The record check compared the main figures with
runs/signoff.csv, which the record run of ec64240 wrote (runs/signoff_record.rst); the layout stages of 881c206
are those of ec64240, and every figure came out the same: setup 0.307 ns and hold 0.063 ns at worst, die
3,296,756 um2, standard cells 835,804 um2, IR drop 0.04%, power 91.4 mW at the workload.

The project's own checks after it:

::

    ss_100C_1v60  clk_smp   11037     3.028     2.859     3.231     0.372 pass
    ss_100C_1v60  clk_fec     343     1.238     1.135     1.260     0.125 pass
    ss_100C_1v60  clk_ahb      98     0.840     0.753     0.851     0.098 pass
    ss_100C_1v60  hold buffers 313 cells, 1889.3 um2 of 835804.1 um2 standard cells, 0.23% pass
    reset-x: PASS, 4825 output samples known, 400 clk_smp cycles after the last release
    scan chains: PASS, 8 chains, 11462 flops, 4 lockup latches, lengths 1432 1433 1433 1433 1432 1433 1433 1433
    scan-shift: PASS, 8 chains, 11462 flops, 1945 shifts at 40.0 ns
    loop-latency: PASS, 7 register stages from resampler output to lane offset (limit 8)
    reset-timing: PASS recovery and removal from rst_ahb_n met in func at ss, tt and ff
    flow check: PASS, every endpoint constrained in its mode
    floorplan check: passed

The hand-off views, their checks, the bench on the routed netlist and the worst-path report were made on the record
run's build, whose design is the same: ``make handoff``, ``make handoff-check`` (six scenes within 0.021 ns of
setup and 1 ps of hold), ``make handoff-check-bad`` (all three checks failed as they must), ``make gate-sim`` (12
runs pass, 76.19 Mbaud), ``make gate-sim-bad`` (fails as it must), ``make scan-shift-routed-bad`` (five broken
inputs fail) and ``make worst-paths``. ``make ci`` on a fresh clone of 881c206 with an empty HOME ended
``13 passed, 0 failed`` in 6 minutes.

Open at the release, as the README lists: 173 tracks of global-route overflow before detailed routing
(runs/global_route.rst), three surviving mutants that no port can show (runs/mutants.rst), and the SRAM figures
that rest on typical-only views.

Release 1.9: late judgement in every correlator state
=====================================================

Release 1.9 mends one defect of release 1.8's RTL and lays the mended design out anew in release 1.5's slot with release
1.8's plan and settings. Its sources are release 1.6's patched copy with ``compact_peak/rtl.patch`` and
``compact_peak/bench.patch`` on top (commits 9dca3cc and a650cd1); the cases are generated again in the copy by the
patched model. The layout is made by the release's stage scripts with the settings of flow/compact_peak.mk under
build/compact_peak.

.. image:: compact_peak.png
   :width: 640

The picture (``make runs/compact_peak.png``, from the routed DEF of the working build, equal to the release clone's)
shows the cells in grey, the 975 spare cells in light blue and PEAK's 65 registers in dark blue.

The defect
----------

Release 1.8 marked a queued descriptor late, so that the tap unit skipped its taps, only while the correlator held a
search in RUN, LOAD, SIGN or ROTATE. With no search held, a descriptor already late by its own start was expanded as
if it were to be searched (4 cycles of PN read, 32 of expansion and the count), taken, and answered late from CHECK
or WAIT, and only then did the expansion of the descriptor behind it begin, about 39 cycles later. At m = 4 three
such descriptors ahead of one with the minimum lead leave too few cycles for its own expansion before its warm-up
point, so a descriptor that the specification says must be searched was answered late.

The mend (doc/plan.rst, Descriptor): the correlator judges the first descriptor not yet marked in every state. With
no search held it marks the descriptor where its warm-up start lies before the last window's end or more than 127
filter samples behind the filter input while the filter runs on, and before the filter input plus 4 while the filter
is stopped. With the correlator idle that input is taken where the descriptor's WAIT would first see it: the tap
unit's remaining cycles (a new output of sched_taps, 38 from a start) and two more, with one filter step of four
samples every m cycles after the last. The scheduler does not mark in the cycle that takes the descriptor with its
taps.

Bench runs
----------

The bench keeps twelve runs, so the new scenario is appended to ``sps5p3`` with a random stream of its own, and the
located trials of ``search`` are changed in their start fields. Each was run on release 1.8's RTL with the new bench
(the first failure stops a run) and on release 1.9's.

.. list-table::
   :header-rows: 1

   * - run and scenario
     - release 1.8's RTL
     - release 1.9's RTL
   * - ``sps5p3`` (seed 2), appended: three late descriptors (start 0) taken at consecutive ``clk_smp`` edges with
       the block idle, and at the next edge one with the minimum lead (``160 + H_raw/4``) at m = 4: at SPS 0x0E1BC0,
       SEARCH 0x030 (WIN 0) with no burst on air, then at SPS 0x0E1BC0 and 0x10CCCD with SEARCH 0x330 (WIN 3, the
       narrowest window that section Correlator allows at these SPS) with its burst on air (N = 20)
     - FAIL: ``record 27 word 0: header db7b0000 (miss 1 abort 0 flag28 1 seq 11 terminal 123)``, expected
       ``cb7b0000`` (a threshold miss): the searched descriptor answered late. Each of the three scenarios alone in
       the first one's place fails the same way (expected ``8b7b000e`` and ``8b7b0010``, found)
     - pass: the late ones answered late, the first search a threshold miss, the two bursts found and delivered
   * - ``search`` (seed 9), located trials: a late descriptor taken with the block idle at m = 1, a CTRL write aimed
       around the edge at which its miss header is counted; start fields now 3 to 31 cycles (3 before), the count
       expected at the 10th edge after the take (the 47th before)
     - FAIL: ``read 0x034 = 00000001, expected 00000000, trial 1 with the write at 1 edges from the count``
     - pass: 24 trials, landing from 1 edge before the count to 4 after it
   * - ``sps5p3``, appended last: eight descriptors taken with the block idle at SPS 4.2, WIN 2, alternately with
       start 50, the shortest that is still searched, and 49, which is late (section Mutants)
     - pass, in a case with these alone (the run stops earlier at record 27)
     - pass; fails with mutant 0 of the first draw

All twelve runs pass on release 1.9's RTL in Verilator (the sign-off's bench, below), and the eleven runs other than
the wrap run pass in the four-state simulator (``make bench-four-state`` on release 1.9's patched sources, 8 s).

What the tests tell apart:

- The appended ``sps5p3`` scenario also passes on a copy of release 1.9's RTL whose idle judgement takes no reach
  (the tap unit's cycles set to 0), so it shows only that late descriptors are marked at all. The located trials of
  ``search`` fail on that copy, at trial 11 (start 11): there a descriptor is marked only once its warm-up start has
  passed the filter input, and its miss header comes later than the 10th edge.
- In the first of the appended ``sps5p3`` scenarios (m = 4), traced at the scheduler, the three late descriptors,
  taken at edges 0 to 2, are marked at edges 3, 5 and 7 and taken by the correlator at 4, 6 and 8; the tap unit
  starts on the descriptor with the minimum lead (taken at edge 3) at edge 8, and the correlator takes it with its
  taps at edge 46 and searches it.
- A probe compared release 1.8's and release 1.9's verdict for one descriptor taken with the block idle, for every
  start from 25 to 70 cycles, taken at each of four phases of the decimated index, at SPS 0x043333 (m = 1) and
  0x080000 (m = 2) with WIN 2 and at SPS 0x0E1BC0 (m = 4) with WIN 0 and WIN 3: 736 runs of the bench with a case of
  their own, each expecting a late header and reporting a threshold miss where the descriptor was searched. The
  verdicts agree in all 736, and both kinds occur at each setting (the largest late start 49, 51, 49 and 63 cycles,
  the smallest searched 50, 51, 47 and 61). With the block idle and a sample in every cycle the new judgement thus
  marks no descriptor that release 1.8 searched. That the late ones are marked before their taps are expanded,
  rather than answered from WAIT, the probe does not show; the located trials show it at m = 1 for starts of 3 to
  31 cycles, and ``sps5p3`` at m = 4 for start 0. The probe's case and script were made for this run in a scratch
  folder and are not part of the bench.

The located trials aim their CTRL writes from 3 edges before the count to 4 after it, but a write needs 7 edges
from its launch, which now comes after the descriptor is taken and only 10 edges before the count; the writes land
from 1 edge before the count to 4 after it (release 1.8: 3 before to 4 after). A clear before the counting edge is
thus tried at 1 edge before it only. The trials' reads keep their place in time (107 cycles after the descriptor),
so the run's later trials, whose abort headers are counted at edges fixed by the phases of the three clocks, keep
their phases.

Layout
------

The layout ran with release 1.8's settings, unchanged (flow/compact_peak.mk), in 5 minutes from synthesis at 8
threads; the release clone's build from its empty folder gave the same routed DEF and final netlist (sha256 745c7e0e...
and 7d263b88...).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.9
     - release 1.8
   * - synthesized cells
     - 59,269 (11,510 registers)
     - 58,382
   * - placed cells with spares, at the spare stage
     - 68,286, 975 spare cells in 75 groups
     - 962 spare cells in 74 groups
   * - global-route overflow, at global route and after its repairs
     - 158 and 134 tracks, none at the channel's north mouth; 60 and 49 under the PN table's south-west corner
       (x 450 to 600, y 750 to 1,050), 24 and 22 at the north pins, 13 and 10 beside the register side
     - 54 and 92
   * - detailed route
     - 0 violations, 0 antenna violations
     - 0, 0
   * - setup at func ss, the flow's own timing
     - 0.118 ns
     - 0.183 ns
   * - hold, the flow's own timing, func ss / tt / ff
     - 0.335 / 0.151 / 0.070 ns
     - 0.229 / 0.101 / 0.052 ns

The overflow lies where release 1.8's lay after its repairs, under the PN table's south-west corner, where the
correlator's adder-tree nets pass the macro's corner, and above replay hi; the placement draw of this netlist puts
more of it at the corner. Detailed routing clears it. The plan's bar of no overflow before detailed routing is
missed, as in releases 1.5, 1.7 and 1.8; no trial of other settings was run for this release.

Flow checks
-----------

``make compact-peak-checks`` on the working build (4 threads): clocks in both modes at every corner (clk_smp 3.021,
1.673 and 1.119 ns with skew 0.520, 0.252 and 0.149 ns at ss, tt and ff; clk_fec 1.167 ns, clk_ahb 1.178 ns at ss;
scan_clk's skew over 11,679 sinks 0.551, 0.252 and 0.149 ns; hold buffers 216 cells, 0.16%), ``make clocks-bad``
failing at every corner as it must, the flow checks in both modes, the floorplan check with the slot and its broken
copy failing, reset-x (4,825 output samples known), the scan chain description and the shift through 8 chains of
11,510 flip-flops (1,951 shifts), the timing loop at 8 stages and its broken input failing with 9, and reset timing
at ss, tt and ff. All passed.

Sign-off
--------

The sign-off record ran in the release clone at 474582e (``signoff run signoff/alyssum_sync_compact_peak.toml
--record -j 8``, 33 minutes): SIGNOFF PASS, 30 passed, committed as 55ec5a7 (runs/signoff.csv). An earlier record
run of the same layout at 9dca3cc, before the boundary descriptors were added to ``sps5p3``, also passed
(29 passed, the lock not compared in a clone outside the project's folder); its mutant draw left the survivor below.
The release run's sign-off with the release bars is in runs/release.rst, Release 1.9.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.9
     - release 1.8
   * - setup, func ss / tt / ff; shift ss (ns)
     - 0.236 / 3.776 / 4.470; 15.707
     - 0.297 / 3.348 / 4.173; 14.459
   * - hold, func ss / tt / ff; shift ss / tt / ff (ns)
     - 0.353 / 0.152 / 0.067; 0.307 / 0.171 / 0.067
     - 0.339 / 0.145 / 0.063; 0.284 / 0.150 / 0.073
   * - removal of ``rst_ahb_n``'s synchronizer, ss / tt / ff (ns)
     - 0.444 / 0.214 / 0.123
     - 0.215 / 0.094 / 0.047
   * - IR drop, VPWR; VGND
     - 0.12% (2.17 mV); 0.05%
     - 0.12% (2.08 mV); 0.05%
   * - coverage, lines / branches
     - 98.4% (1,706 of 1,734) / 97.2% (786 of 809)
     - 98.5% / 97.2%
   * - synthesized cells; cell area
     - 59,269; 839,291 um2
     - 58,382; 851,226 um2
   * - power (sign-off's estimate)
     - 91.2 mW
     - 92.0 mW

The worst setup path runs inside the matched filter's adder tree (``u_corr_mf.taps[87]`` to
``u_corr_mf.group_sum[1][1][2][2]``), not through the new judgement; the worst hold is the input ``ahb_hwdata[17]``
into the bus side's write-data register at ff.

Mutants
-------

Sign-off's draw is made over the scheduler with its tap unit, the peak unit, the tracker, the register side, its
wrapper and the top. The first record run's draw on release 1.9's RTL caught 27 of 30 over all modules and 17 of 20
in control logic. Its new survivor, number 0, lay in the new judgement: bit 4 of the filter input plus 4 stuck at 1
in ``queued_input``, which marks a descriptor late up to 16 filter samples before it would turn late in WAIT. No
bench run then had a descriptor near that boundary. ``sps5p3`` now ends with eight descriptors taken with the block
idle at SPS 4.2, WIN 2, alternately with start 50, the shortest that is still searched, and 49, which is late; release
1.8's and release 1.9's RTL both pass them, and the RTL with mutant 0 fails at the first (``record 36 word 0: header
d47b0000 (miss 1 ... flag28 1 seq 4 terminal 123), expected header c47b0000``). The record run's draw, the same draw
on the same RTL, caught mutant 0 and 28 of 30 and 17 of 20 in all. The survivors are release 1.8's five, renumbered
(runs/release18.rst, Mutants):

- 21 and 23: a constant bit in the step's lower limit and bit 11 of the proportional step, which change the loop by
  less than any output shows;
- 94: the release of ``drop_tail`` stuck at 0 after a flush of the closing burst;
- 95: the peak unit takes its delay setting in every cycle but the take, which differs only if SPS changes while a
  search runs;
- 96: the tracker's decimation for the skip bound stuck below m = 4, which no output check sees.

Not run, and weaknesses
-----------------------

- The judgement's reach counts one filter step every m cycles. While ``smp_valid`` is low the filter input stands,
  so a descriptor marked in such a stretch, whose warm-up point lies within 48 sample cycles of the filter input,
  may be one whose search could still have begun. No bench run checks the judgement at gaps; the probe above ran
  without gaps.
- No bench run has a chain of late descriptors whose warm-up points pass during their own expansions; the probe
  compared single descriptors only.
- The located trials try a clear before the counting edge at 1 edge before it only (above).
- The global-route overflow bar is missed (above).

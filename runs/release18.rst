Release 1.8: mends of the RTL and of two flow checks
=====================================================

Release 1.8 mends three defects of the RTL that every earlier release shares and two targets that the flow did not
hold, and lays the mended design out anew in release 1.5's slot. Its sources are release 1.6's patched copy with
``compact_peak/rtl.patch`` and ``compact_peak/bench.patch`` on top; the cases are generated again in the copy by the
patched model. The layout is made by the release's stage scripts with the settings of flow/compact_peak.mk under
build/compact_peak, which release 1.7's respin used, with two changes: scan_clk is balanced over every sink
(flow/scan_clock_sinks.tcl), and the foot of the channel between replay hi and FIFO lo takes buffers only.

.. image:: compact_peak.png
   :width: 640

The picture (``make runs/compact_peak.png``, from the routed DEF of the working build, equal to the release clone's)
shows the cells in grey, the 962 spare cells in light blue and PEAK's 65 registers in dark blue.

Mends and the bench runs that show them
---------------------------------------

Each mend has a bench run that fails on release 1.7's RTL with the new bench and passes on release 1.8's. The bench
keeps twelve runs (sign-off allows no more), so the new scenarios are appended to three runs, each with a random
stream of its own so that the run's earlier bursts keep their data and noise.

.. list-table::
   :header-rows: 1

   * - defect
     - run and scenario
     - release 1.7's RTL
     - release 1.8's RTL
   * - a late descriptor between two searches at the minimum spacing made the second late
     - ``sps5p3`` (seed 2): SPS 4.28, WIN 2, searches A and B exactly 344 raw samples apart with the minimum lead,
       first one late descriptor (start 0) between them, then two (start 0, and one inside A's window)
     - FAIL: ``record 19 word 0: header d37b0000 (miss 1 ... flag28 1 seq 3 terminal 123)``, B answered late where
       ``837bffe7`` (found) was expected
     - pass: A and B found and delivered in both, the late ones answered late
   * - bursts back to back on air: the replay lag grew until a burst was cut
     - ``sps16`` (seed 4): 132 bursts back to back (each preamble in the cycle in which the burst before ends) at SPS
       4.2 (N = 51, WIN 4), 8.0 (N = 19), 16.8 (N = 0) and 4.2 with one terminal following itself (N = 0, WIN 1)
     - FAIL: ``record 62 word 0: header ae790000 (miss 0 abort 1 ... seq 14 terminal 121)``, the 55th burst of the
       first stretch cut
     - pass: every burst whole; the lag at the first read holds at 192, 263 and 374 cycles
   * - the slip flag marked each step down of the lane offset where SPS mod 4 is above 2
     - ``sps8`` (seed 3): a burst at SPS 7.8 (N = 300) with its slips counted, and one at 6.2 (N = 200) followed lane
       by lane
     - FAIL: ``record 12 word 317: 46 slips in the burst, 16 expected``
     - pass: 16 flags, each at a wrap from 0 to 3

Alone, without the mends, the late-descriptor scenario and the slip scenario fail the same way in cases of their own
(B's late header at the first pair; 46 slips against 16, and at SPS 6.2 ``symbol 1 ... lane 3 after lane 1: slip 1
expected``). The late and back-to-back cases of their own also passed in the four-state simulator with the mends,
and the back-to-back case failed there without them; the slip case ran in Verilator only. The twelve runs pass in Verilator on the mended RTL (sign-off's bench, 74 s with the wrap run).

Flow checks
-----------

The clock report now runs in both modes and gives scan_clk's skew over every sequential sink of the three trees in
shift mode, against the 0.8 ns of the specification's clock table; ``make clocks-bad`` runs it on a copy of the
routed database with one flip-flop of the clk_fec tree behind six delay cells, where every corner must fail. The
loop check walks every register path from the resampler output to the lane offset and reports the longest; its bad
input adds a flop in front of every ``step_base`` register, on the integral path only.

.. list-table:: scan_clk skew in shift mode over 11,677 sinks (release 1.7: 11,685), ns
   :header-rows: 1

   * - layout
     - ss
     - tt
     - ff
   * - release 1.7 (its routed layout measured by the new report)
     - 1.947 FAIL
     - 1.104 FAIL
     - 0.743
   * - trial from release 1.7's placement with flow/scan_clock_sinks.tcl
     - 0.375
     - 0.232
     - 0.165
   * - release 1.8
     - 0.467
     - 0.185
     - 0.127
   * - release 1.8 with the late sink (``make clocks-bad``)
     - 4.891 FAIL
     - 2.828 FAIL
     - 1.888 FAIL

Sign-off's own ``clock_skew_ns`` figure, which it reports without a limit, reads 0.850 ns for release 1.8 (release
1.2's record: 0.946 ns); its definition is the sign-off's. Taken from the earliest early arrival to the latest late
arrival over the same sinks, the spread at ss is 0.918 ns, against 0.467 ns between the midway arrivals by which the
specification measures every clock's skew (doc/plan.rst, Clocks, modes and resets). ``clk_smp``'s 0.343 ns is
measured the same way.

In release 1.7, scan_clk reached the muxes through an ``inv_2`` that placement's repair had left on it, which drove
the new 1,200 um chains at about 2 ns of slew; the trees' means were balanced on that, and the slew repair after
the balance took up to 2.6 ns off the clk_fec tree, so clk_fec and clk_ahb arrived about 1.66 ns before clk_smp at
ss. The new script takes the repair's cells off scan_clk first and balances the middle of each tree's window of
arrivals.

The loop check reports 8 register stages on release 1.2's and release 1.8's synthesized netlists (``deriv_i``,
``deriv_i_cos``, ``slope_i``, ``timing_error``, ``integral``, ``step_base``, ``step``, ``position``,
``lane_offset_copy0``; the proportional branch also has 8) and 9, failing, on the broken input.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it decided
   * - synthesis of the mended sources (``make compact-peak-synth``)
     - 58,382 cells and 11,510 flip-flops (release 1.7: 55,044 and 11,478); the scheduler gains 22 flip-flops, the
       peak unit 1 and the tracker control 9 by the mends, the rest of the count is synthesis's own spread
   * - the flow to the final views with release 1.7's settings and the new scan-clock script (seed 3, 8 threads)
     - 579 tracks of overflow at global route and 653 after its repairs, 448 of them at the north mouth of the
       channel between replay hi and FIFO lo; after detailed routing func ss setup -1.164 ns on four reads of the
       correlator's delay line (5.9 ns of wire each) and clk_smp skew 0.695 ns at ss, both misses
   * - cause, read from the placement and the congestion map
     - the draw put the correlator's delay line (``u_corr_peak.u_delay``, 2,752 flip-flops) into the channel below
       the mouth: 2,523 cells below y = 440 um in the channel, 1,327 of the delay line, each of its 43 entries spread
       over about 500 x 500 um (release 1.7: about 300 x 400 um, above the mouth); its read-select nets and the gated
       clocks of its last entry crossed the mouth
   * - global-route trials of four draws (``make compact-peak-trial-dN TRIAL=release18``, N = 1, 2, 4, 5)
     - draws 1 and 4 put the delay line into the channel as the flow's draw did; draws 2 and 5 kept it above, as in
       release 1.7, yet draw 2 still overflowed the mouth by 577 tracks with the scheduler and tracker control pulled
       in (section Global-route trials); no draw is safe without a rule for the channel
   * - trials with the foot of the channel for buffers only (``TRIAL_SETTINGS=SOUTH_POCKET=250`` and ``400`` on draws
       3 and 5)
     - 250 um cleared the mouth on both draws (54 and 111 tracks at global route, 92 and 89 after repairs); 400 um
       moved more overflow elsewhere (140 to 179); flow/compact_peak.mk sets 250 um
   * - the flow to the final views with that setting (seed 3, 8 threads, 20 min)
     - 54 tracks at global route, 92 after its repairs; detailed route with 0 violations; func ss setup 0.183 ns,
       hold 0.052 ns at func ff in the flow's final timing; clk_smp skew 0.343 ns, scan_clk 0.467 ns at ss
   * - the same build in a fresh clone (``make compact-peak-final THREADS=8 BACKEND_THREADS=8``)
     - routed DEF and final netlist equal to the working build's (sha256 76d79e97... and a938c49f...)
   * - the project's own checks on the working build (``make compact-peak-checks``)
     - all passed, each broken input failing as it must (section Flow checks; floorplan check with the slot)
   * - sign-off of the sources (``signoff run ... --only design,bench,coverage,mutants -j 4``)
     - bench 74 s; coverage passed; mutants 28 of 30 and 17 of 20 caught (section Mutants)

Global-route trials
-------------------

Overflow in tracks at global route and after its repairs; the mouth is x 1,350 to 1,650 um, y 300 to 450 um
(``make compact-peak-congestion`` regions). Setup at func ss and the worst hold are the global route's estimates.

.. list-table::
   :header-rows: 1

   * - draw
     - delay line's box (um)
     - in all
     - at the mouth
     - setup func ss, worst hold (ns)
   * - flow's draw (seed 3), no rule
     - x 1,042 to 1,603, y 33 to 696
     - 579, 653
     - 448
     - 0.383, 0.084
   * - d1 (placer's own seed)
     - x 1,054 to 1,603, y 33 to 696
     - 1,692, 3,869
     - 1,326
     - -0.825, -0.247
   * - d2 (seed 2)
     - x 1,032 to 1,426, y 462 to 862
     - 815, 733
     - 577
     - 0.187, 0.056
   * - d4 (seed 4)
     - x 1,070 to 1,603, y 33 to 694
     - 1,121, 1,584
     - 991
     - 0.274, 0.007
   * - d5 (seed 5)
     - x 1,046 to 1,420, y 462 to 906
     - 234, 217
     - 99
     - 0.374, 0.062
   * - seed 3, pocket 250 um
     - x 969 to 1,363, y 462 to 898
     - 54, 92
     - 0
     - 0.258, 0.062
   * - seed 5, pocket 250 um
     -
     - 111, 89
     - 0
     - 0.262, 0.055
   * - seed 3, pocket 400 um
     -
     - 140, 179
     - 0
     - 0.280, 0.070
   * - seed 5, pocket 400 um
     -
     - 151, 152
     - 0
     - 0.211, 0.059
   * - release 1.7 (its own draw, seed 3)
     - x 962 to 1,328, y 462 to 889
     - 28, 24
     - 7
     - 0.309, 0.072

With the pocket the overflow left after the repairs lies above replay hi (x 1,200 to 1,300, y 500 to 600, 19 tracks
horizontal) and under the PN table's south-west corner; detailed routing clears it. The plan's bar of no overflow
before detailed routing is missed, as in releases 1.5 and 1.7.

Mutants
-------

Mutants are now drawn in the burst scheduler and the tracker as well, where the RTL changed. Sign-off's draw caught
28 of 30 over all modules and 17 of 20 in control logic. The survivors:

- 20 and 22: a constant bit in the step's lower limit of 4.0 samples (2^-18 samples) and bit 11 of the proportional
  step (about 10^-4 samples) change the loop by less than any output shows;
- 94: the release of ``drop_tail`` stuck at 0 after a flush of the closing burst, which changes nothing while no
  burst's tail is in flight at the next flush;
- 95: the peak unit takes its delay setting in every cycle but the take, which differs only if SPS changes while a
  search runs, which the specification does not allow;
- 96: the tracker's decimation for the skip bound stuck below m = 4, so a burst at m = 4 would skip against the
  m = 2 bound of 264 cycles; skipped preamble symbols are not output, and no output check sees the earlier start.
  This survivor is listed in the README.

Not run, and weaknesses
-----------------------

- A burst that skips more than 8 preamble symbols trains its loops on fewer known symbols: with every burst of the
  twelve runs forced to skip 12 or 16, two bursts with start errors of 1 to 1.5 samples at SPS 5.0 and 5.33 missed the
  bench's mu check at their first unique-word symbol, while their symbols were still delivered. Such skips occur only
  for a terminal that follows itself with short bursts back to back below about SPS 6, or after a decoder stall.
- The skip bounds stand about 20 cycles above the measured lag at start of isolated bursts (172, 245 and 357 cycles);
  they rest on those measurements, not on a derivation.
- A descriptor late by its own start while the correlator holds no search still costs one tap expansion before its
  answer; three late descriptors in a row at most fit between two searches in the four-entry queue. The late
  scenario was run at m = 1 and WIN 2 only.

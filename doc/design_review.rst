Design review
=============

The plan was reviewed against the requirements alone, in three passes (ordinary operation; limits, errors and mode
changes; budgets), and again in a second reading of the plan. The plan and limits of the 84 MHz grade were reviewed
in the same way against the requirements and release 1.3's records (rows G). The plan of the compact derivative was
reviewed in the same way against the requirements and release 1.3's records (rows CD), and the plan of the
metal-only change of release 1.6 against the requirements and release 1.5's records (rows M), and the plan of the
respin of release 1.7 against the requirements and release 1.6's records (rows P), and the mends of release 1.8
against the requirements and release 1.7's records (rows F). Each row gives the failing
case that was shown, its severity, the fix now in the specification, and the test or run that covers it. Bench runs
are named by their plusargs (see tb/), flow runs by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The combined-peak spacing followed L, but the halves are 32 symbols apart on air. At L = 26 and sps 4.2 the
       spacing was 109 samples against 134, so the two peaks never added and the frequency angle was taken
       against noise.
     - serious
     - D = round(32 s) whatever L is; delay line up to 171 filter samples.
     - bench runs ``workload``, ``sps5p3``, ``sps8``, ``sps16``: every header's timing and coarse angle equal to the model's
   * - R2
     - The gated filter kept the previous burst's samples, so an empty slot or a weaker burst after a strong one
       was accepted on the stale peak.
     - serious
     - The filter and delay line start at least 4L + D filter samples before the window; earlier outputs enter
       neither maximum nor mean.
     - bench run ``search``: an empty slot and a burst 6 dB weaker after a strong one
   * - R3
     - An eight-sample window counted from the current cycle could not serve lane offsets 2 and 3 (at sps 4.2 a
       symbol at 79.9 needs samples 78 to 81).
     - serious
     - Strobe decision over [1, 5) from the previous cycle's first sample; resampler one cycle behind.
     - bench runs ``workload`` and ``sps5p3`` over every lane offset and wrap; NCO assertions in ``trk_timing``
   * - R4
     - The drift seed was read at setup, before the previous burst's write-back, and the stored frequency was added
       to a coarse estimate that already contained it. Same-cycle write and read of one table entry was unguarded.
     - moderate
     - Seed read at tracker start with forwarding; f0 = stored + wrap(coarse - stored); a bus access waits a cycle
       on a cross-port address match.
     - bench runs ``workload`` (same terminal back to back) and ``tables`` (PN load and write-back collisions)
   * - R5
     - The supported sps range stopped at 8.0 and the filter span shrank with sps.
     - moderate
     - Range 4.2 to 16.8; decimation by 1, 2 or 4 keeps s within 2.67 to 5.33 (see C3).
     - bench runs ``sps8``, ``sps16`` and ``wrap`` (4.2 to 16.8 samples per symbol, each decimation)
   * - R6
     - One domain's reset was asserted asynchronously into running domains: sym_valid could fall inside the
       decoder's budget, a bridge write could mix two addresses, a write-back could be cut inside the macro's setup
       window.
     - serious
     - Only a domain's own reset is asynchronous; others arrive as synchronous flushes; held bridge registers and
       SRAM address and data registers have no reset; SRAM enables clear synchronously.
     - bench runs ``reset_smp``, ``reset_fec``, ``reset_ahb`` with an access in the first cycle after each; ``make reset-x``
   * - R7
     - A FIFO flush left the formatter in mid-burst, so after rst_fec_n the decoder's first word was a symbol with no
       header.
     - serious
     - A flush or lag cut aborts the burst on the write side; abort headers follow (see C6).
     - bench runs ``reset_fec`` (first words after the flush) and ``backpressure`` (cut by the replay lag)
   * - R8
     - Chains ordered by insertion delay ended on the clk_fec tree, far from scan_clk's mean arrival and next to
       synchronizer first stages.
     - moderate
     - Chains start and end on clk_smp registers, never on a synchronizer's first stage; lockup latches at domain
       hops; hold repair in both modes.
     - ``make scan-shift`` through all eight chains; shift-mode timing at sign-off
   * - R9
     - FIFO macros in R270 turned their met4 supply bars parallel to the met5 straps, leaving them unpowered.
     - serious
     - Every SRAM R0 or MX (MY and R180 also serve).
     - ``make flow-checks`` (supply pins and grid) in CI; sign-off's macros and grid checks
   * - R10
     - The arrangement did not fit: two replay macros side by side are 1,366 um, every macro edge carries pins, and
       the filter region would have reached 66% local density.
     - serious
     - Floorplan redrawn with real sizes, 60 um channels, regions at most 60% dense.
     - runs/first_placement.rst (utilization, macro spacing) and runs/global_route.rst (overflow of the routed
       runs: 6 tracks after the repairs on the record run of c1f3f64, not yet none)
   * - R11
     - The cell estimate took one cell per full adder, and only the filter scales with L, so 37,000 cells might not
       be reachable for L in 24 to 32.
     - serious
     - Count at the first synthesis; L is held at 32 by C3, and the planned size is corrected from the measured
       count.
     - runs/cell_count.rst (first synthesis, per unit)
   * - R12
     - The hold budget rested on local skew that no target bounded (a logic-free hop tolerates about 0.22 ns at ff,
       over about 6,000 shift-register hops).
     - moderate
     - Shift registers placed together on shared leaves; hold-buffer area estimated at the first clock tree. On the
       final netlist every logic-free hop meets hold at every corner (0.098 ns at ff) and the hold cells on hops are
       0.05% of the cell area, so the shared leaves were not enforced.
     - the clock report's hold-buffer area on the final netlist and runs/shift_hops.rst
   * - R13
     - The 46% basis differs from the sign-off figure, which counts macros (the same outline reads 74% there).
     - moderate
     - The standard-cell basis is stated and the sign-off figure reported beside it.
     - ``make check`` (utilization on the plan's basis) in CI, with the sign-off figure beside it
   * - C1
     - A negative loop correction stops the symbol NCO: at sps 4.2, position 1.0 and correction -0.3 the step is 3.9,
       the next position 0.9 lies outside [1, 5), and the position never returns.
     - serious
     - The step (SPS, drift seed and loop correction) is limited to at least 4.0 samples, and the start position is
       at least 1.
     - bench run ``tloop`` (timing loop gains at their largest, with noise); step and position assertions in ``trk_timing``
   * - C2
     - A false alarm on an empty slot wrote the carrier loop's noise-driven frequency back, so the terminal's next
       burst started on the wrong alias.
     - serious
     - Write-back only after a passed unique word on a burst that was not cut.
     - bench run ``search`` (a false alarm on an empty slot; the drift word read back unchanged)
   * - C3
     - The filter spanned 4L/s symbols, only 15.4 at L = 32 and sps 8.3 and 11.6 at L = 24, against the 24 required.
     - serious
     - Decimation from 5.33 samples per symbol by pair sums and from 10.67 by sums of four, and L = 32, so the
       span is at least 24 chips.
     - bench runs ``sps5p3`` and ``sps8`` (bursts at 5.3 and 8.3 samples per symbol found at the model's timing)
   * - C4
     - The forwarded write-back, kept without a time limit, overrode a newer drift word written by software.
     - moderate
     - Forwarding only while the write-back has not reached the table.
     - bench run ``tables`` (terminal 5 bursts, a bus write of its drift entry, another terminal 5 burst)
   * - C5
     - The burst MAC and the slot timer shared no time reference, so after rst_smp_n alone every later burst was
       searched at the wrong time.
     - serious
     - The start field counts sample cycles from the edge that accepts the descriptor; the minimum lead is stated;
       a late descriptor is reported as a miss.
     - bench run ``reset_smp`` (rst_smp_n alone, then bursts found at the model's timing)
   * - C6
     - A flush deleted complete bursts whose headers were still in the FIFO, leaving their descriptors with no
       header.
     - serious
     - Headers carry a sequence number; the formatter lists the bursts that may still be in the FIFO and writes an
       abort header for each after a flush.
     - bench run ``reset_fec`` (complete bursts and part of one in the FIFO, then rst_fec_n, then one abort header each)
   * - G1
     - The budget took the 0.32 to 0.50 ns between launch and capture latency on release 1.3's worst setup paths
       for skew that balancing would take back. Most of it is the 5% late and early derate on the unshared clock
       branches (3.166 ns x 1.05 against x 0.95 is 0.317 ns), and the true skew is 0.003 to 0.18 ns. With the skew
       removed, at 84 MHz the derotator path still reads -0.29 ns and the correlator paths down to -0.20 ns.
     - serious
     - The budget counts the derate apart from the skew. The 0.578 ns is recovered by a shorter clk_smp tree,
       shorter correlator wires from the tap-sign registers that feed both filter halves, and delay-driven synthesis
       and sizing of the carrier derotator, planned path by path.
     - the grade's first placement and first route, with each worst path split into logic, wire, derate and skew
       (runs/grade84_budget.rst)
   * - G2
     - Sign-off runs the bench at clk_smp's period, 11.904 ns in the grade. There the ``search`` run's sweep of a
       counter clear across a counting edge, aimed for 12.5 ns, lands no clear and one write without CLEAR_COUNTS
       on the counting edge in its 24 trials and fails, so bench, gate-level simulation and mutants all fail, and
       release 1.3's bench may not change.
     - serious
     - Release 1.3's bench is kept. The grade applies one more bench patch, which takes the sweep's aim from the
       clk_smp period and removes or loosens no check.
     - the grade's bench at 11.904 ns and release 1.3's at 12.5 ns, each kind of trial landing at least once at both
       (runs/grade84_bench.rst)
   * - G4
     - A throughput limit of 79.8 Mbaud (76.0 x 84/80) lay below the grade's rate of 336 MS/s / 4.2 = 80.0 Mbaud,
       so a build that lost one symbol slot in 400 would pass.
     - minor
     - The limit is 80.0 Mbaud.
     - the workload run of the grade's bench (figure bench_burst_mbaud of signoff/alyssum_sync_84.toml)
   * - G5
     - The die-area limit bounds the area only. A die of 2,400 x 1,370 um passes it and does not fit release 1.3's
       slot in the top, and sign-off has no width or height figure.
     - minor
     - The grade's sign-off configuration holds ports, pins, pin order and outline to release 1.3's routed layout,
       and its abstract view, met5 supply pins included, is compared with release 1.3's.
     - the [frozen] check of signoff/alyssum_sync_84.toml (ports, pins, pin order and outline against release 1.3's
       routed layout) and the hand-off check's comparison of the grade's abstract with release 1.3's
   * - CD1
     - The base grade's 46% starting utilization cannot hold in 3.0 mm2. At 46% release 1.3's 0.786 mm2 of
       standard cells need 1.709 mm2 of free core, and with the 1.332 mm2 of macros the core alone would be larger
       than the die. The smallest die at 1.6 to 1 and 46% is 3.27 mm2.
     - serious
     - The derivative has an outline and utilization of its own, stated beside the base grade's 46%, which the base
       grade keeps: a die of at most 3,000,000 um2 with an aspect of 1.5 to 1.7, release 1.3's margins, and about
       55% of the core less the macros.
     - the derivative's section of the specification (doc/plan.rst, section Compact derivative) and the floorplan
       check's utilization figure on the placed design (``make compact-place``, in CI)
   * - CD2
     - The north row loses the width that the core loses. In a core 2,105 um wide with the table pair centred, the
       channel between the drift table and FIFO hi, which carries the 122 AHB and descriptor nets from the north
       pins and 13 nets of the macros' side pins, narrows from 113 to 63 um and runs at 99% of its tracks (55% in
       release 1.3). Moving the table pair 40 um west took release 1.2's overflow from 28 and 21 tracks to 126 and
       134 (runs/global_route.rst).
     - serious
     - The channel stays at least 113 um wide and the north-west mouth narrows instead. The choice between this and
       the other arrangement (the north pins over the north-west mouth, a 60 um channel), and the aspect within 1.5
       to 1.7, are made by global-route trials of three placement draws each before the outline is fixed.
     - the floorplan trials' record with global-route overflow per draw and the congestion map
       (runs/compact_floorplan.rst)
   * - CD3
     - The density split did not fit. The matched filter is 49.6% of the standard-cell area (0.390 mm2), so held at
       release 1.3's 45.5% it leaves the rest of the logic at about 68%. The placer's uniform density rises from
       about 0.62 to about 0.75 against the routability-driven placement's ceiling of 0.80, which leaves about half
       the room to swell that release 1.3's placement used (0.62 to 0.72).
     - serious
     - The matched filter is planned at about 48% and the rest at about 63%, set by placement padding (two sites
       beside each matched-filter cell, none elsewhere) and planned together with the routability ceiling, now
       0.85. The bar of no global-route overflow before detailed routing stays, and a miss is listed with its figure
       and cause.
     - global-route overflow of three draws in the floorplan trials' record (runs/compact_floorplan.rst) and in the
       derivative's record (runs/compact.rst)
   * - CD4
     - The band was misstated. Release 1.3's core is 1,389.9 um high and its north macros stand 41.4 um below the
       core's top, so its band is 534.5 um, and a core 1,315 um high leaves 460 um, where 500 um had been assumed,
       a loss of 14% of the band's horizontal tracks.
     - moderate
     - The band is derived as the core height less 855.4 um: 534.5 um in release 1.3 and 485.5 um in the
       derivative's core of 1,341.0 um.
     - the floorplan check's report of the band (``make compact-place``)
   * - CD5
     - Spare scan flip-flops with tied inputs fail the chain check, being scan cells on no chain, and stitching the
       spares of clk_fec and clk_ahb into clk_smp stretches of the chains adds two lockup latches for each.
     - moderate
     - Spare flip-flops are non-scan cells of the domain of the logic around them, on that domain's clock net ahead
       of the tree, inserted after stitching. No chain, lockup latch or chain check changes.
     - scan shift through every chain on the derivative's routed netlist and the floorplan check's chain check
       (``make compact-checks``)
   * - CD6
     - The limits bound the die area only. A die of 2,450 x 1,220 um (2.0 to 1) passes them.
     - minor
     - The floorplan check holds the die's aspect to 1.5 to 1.7.
     - the floorplan check, and its run on a copy of the placed design with a 2.0 to 1 die, which must fail
       (``make compact-floorplan-bad``)
   * - M1
     - Equivalence would fail. The patched RTL's synthesis names the PEAK registers after the RTL, the change's
       netlist holds spare flip-flops named after their groups, and a PEAK register written with the domain's
       asynchronous reset does not match a spare flip-flop, which has no reset pin, cleared through D: a reset
       between edges clears one at once and the other at the next edge.
     - serious
     - PEAK has no reset, like the peak unit's data registers, so the RTL's registers are of the spares' kind. A
       one-bit trial showed that sign-off's base_layers check matches cells by kind and place, but that a renamed
       spare counts as one cell added and one removed, which the change's goals forbid; the spares keep their names
       and the equivalence matches them to the RTL's registers.
     - sign-off's equivalence of the change's final netlist with the patched RTL's synthesis; the one-bit trial and
       the reset_smp run's PEAK reads across two resets (runs/compact_eco.rst)
   * - M2
     - The spare count fitted in total but not by kind or place. With a capture and clear per bit, 32 captured
       bits, 32 read merges and repeaters need about 150 to 270 cells and 64 of the 68 MUX2 cells, while the
       register side holds about three groups.
     - serious
     - The mean field reads the peak unit's existing mean register, so only the 16 maximum bits are captured, with
       no clear. Each function is assigned to a named spare, with its estimated length, from the routed layout
       before any routing. The assignment showed a further fault of the same kind: only four groups lie within the
       slew reach of the peak unit's registers, and they cannot take all 32 bits out within the slew limit.
     - the assignment (runs/compact_eco_assignment.csv, runs/compact_eco.rst) and the used and free spare lists of
       the hand-off
   * - M3
     - The metal-only rule as written forbade the change itself: PEAK reaches the read value only by moving an
       existing cell's input pin, and every repair that puts a spare into an existing path moves one too.
     - moderate
     - Existing cells' input pins may move to a spare's output; no cell is added, removed, moved or resized; every
       moved pin is listed in the hand-off.
     - sign-off's frozen check (base layers, ports, pins, pin order, outline, met5 and via4) and the moved-pin list
       of the hand-off (``make peak-handoff``)
   * - M4
     - Spare flip-flops on a gated clock net beside the correlator would miss the capture edge when the gate is
       closed at the end of the window.
     - moderate
     - Only spare flip-flops on an ungated clk_smp net hold PEAK. The assignment takes capture flip-flops whose
       clock pins lead through buffers alone to the clock multiplexer of clk_smp, which all 122 do.
     - the bench's comparison of PEAK after every search on the change's routed netlist (``make peak-handoff``,
       gate-sim) and on sign-off's gate-level runs
   * - M5
     - A read could return a mix of two searches: with PEAK merged at the read-data register's D pin and selected by
       the held address alone, a window ending between the register side's load and the bus side's sample changes
       the word on the way.
     - moderate
     - PEAK is merged into the read value ahead of the read-data register's load enable.
     - the search run's eighteen PEAK reads aimed at each edge from two before the register side's load to beyond
       the bus side's sample, on the RTL and on the routed netlist; the same run fails on an RTL with the merge
       after the load enable
   * - P1
     - The MISSES saturation run cannot be shortened: the bench returns each late descriptor as soon as it is taken,
       the scheduler answers one about every 39 cycles, so saturation takes about 2.56 million ``clk_smp`` cycles,
       and the bench already has its twelve runs. A patience set from the project's own gate simulation (830 s,
       under the 20-minute time-out) would be 1, while sign-off's gate simulation of release 1.6 gave no verdict in
       20 minutes from any of its four starts.
     - serious
     - No shorter run is planned. The run's time is measured inside sign-off's gate simulation of the respin's
       routed netlist from every start, the configuration's patience covers the slowest start by half again, with
       its reason written in the configuration, and every sign-off time estimate includes the longer gate
       simulation.
     - sign-off's gate simulation alone on the respin's routed netlist (``--only gatesim``), with the wrap run's
       time from each of the four starts (runs/compact_peak.rst, section Gate simulation and patience), and the
       release run
   * - P2
     - All 32 PEAK nets leave the peak unit through the north mouth of the channel between replay hi and FIFO lo,
       which release 1.5 ends global routing with 11 tracks over (114, 50 and 49 in all on its three draws), and
       finer-pitch spare groups inside that channel would crowd it further. No global-route bar was set.
     - serious
     - Global-route trials of three draws on the respin's netlist and spare plan before they and the macro places
       are fixed, against release 1.5's figures at the mouth and above replay hi's corner; spare groups at the
       mouth, not deep in the channel; a region for the result stage and the PEAK registers at the mouth if the
       overflow rises. The bar of no overflow before detailed routing stays, and a miss is listed.
     - the trial record with overflow per draw and place (``make compact-peak-trial``, runs/compact_peak.rst,
       section Global-route trials); the flow's own global route, whose miss is listed in the README
   * - P3
     - A timing fallback that moved only the maximum's capture flip-flops beside the register side would leave the
       mean field read straight from the peak unit's mean register, so its 16 bits would still cross about 1 mm
       inside the read cycle. Deciding after location-based stitching would force a restitch.
     - moderate
     - The fallback registers both fields beside the register side at the mean's edge from the same inputs and
       enable, cycle for cycle the same, and the choice is made at the first placement, before the chains are
       stitched.
     - the worst read paths at func ss from both fields to the read-data register at the first placement, split
       into start, logic, wire, derate, skew and setup (``make compact-peak-crossing``, runs/compact_peak.rst,
       section Crossing); sign-off's equivalence; the search run's reads aimed at a window's end on the RTL and on
       the synthesized and routed netlists
   * - P4
     - The pin script placed each pin group from the macros' boxes, so moving a macro by a few um would shift every
       pin of its edge and break the frozen pins; the 19 scan pins already fill a 126.3 um stretch.
     - moderate
     - Pin shapes are copied from release 1.5's routed DEF as they are. A macro moves only with a reason from a
       trial and only where each group's stretch still holds its copied pins, which the floorplan check reports.
     - the floorplan check with ``--slot`` on the respin's placed design (``make compact-peak-checks``) and on a copy
       with FIFO lo moved, where it fails (``make compact-peak-floorplan-bad``); sign-off's frozen check
   * - P5
     - Three statements contradicted the records: release 1.6's text on capture flip-flops without scan would have
       been carried into release 1.7; make signoff cannot sign off all six configurations, since release 1.6's
       layout is kept as released with its listed failures; the 35 GB memory peak of one sign-off was one sample.
     - minor
     - doc/plan.rst gains the paragraph Scan in release 1.7 (section PEAK register) and the section Compact
       derivative respun; release 1.6's configuration stays OPEN, and the README says which configurations were
       signed off at which commit; the memory peak was measured again.
     - the respin's scan chain description and the shift simulation through every chain (``make
       compact-peak-checks``, ``make compact-peak-handoff``); make signoff's summary lines; the machine's memory
       sampled over the respin's release run (README, section Sign-off time and memory)
   * - F1
     - Judging a queued descriptor late against the window of a search that the correlator has taken but not yet
       started would mark it wrongly when that search itself turns late in WAIT, since a late search never becomes
       the window that ran last; a descriptor searchable after all would then be answered late.
     - serious
     - A queued descriptor is judged against a search's window only while the correlator holds that search in RUN,
       LOAD, SIGN or ROTATE, which can no longer turn late. With no search held it is judged against the last
       window and the filter input, which no search taken later can move back (doc/plan.rst, Descriptor). Only the
       first one not yet marked is judged; the correlator answers a marked descriptor late through its own late
       path, and an assertion holds that every marked take is answered late.
     - bench run ``sps5p3`` (two searches at exactly the minimum spacing with one and then two late descriptors
       between them, each search found and delivered; three late descriptors taken with the block idle ahead of one
       with the minimum lead at m = 4, which is searched), bench run ``search`` (late descriptors with starts of 3
       to 31 cycles, each counted at the same edge), the twelve bench runs with their assertions in the four-state
       simulator, and the mutants drawn in the scheduler and the peak unit (runs/release18.rst, runs/release19.rst)
   * - F2
     - A burst that starts later in its preamble to hold the replay lag would keep its seed flags on symbol indices
       0 and 1, which are then never replayed, so the carrier loop would start without its phase seed; and its known
       chips would be taken from the wrong indices if counting restarted at 0.
     - serious
     - The symbol index starts at the number of symbols skipped, so known chips and the unique word keep their
       places, and a counter marks the first two symbols replayed as the seed.
     - bench run ``sps16`` (132 bursts back to back at SPS 4.2, 8.0 and 16.8 and one terminal following itself, each
       delivered whole with its unique word and signs checked)
   * - F3
     - A skip bound below the lag at start of a burst that starts alone would take preamble symbols from isolated
       bursts too, and one close to the 500-cycle limit would leave a stalled decoder no margin in a back-to-back run.
     - moderate
     - Bounds of 192, 264 and 376 cycles (m = 1, 2, 4), above the 172, 245 and 357 cycles of an isolated burst at the
       widest window, leaving 308, 236 and 124 cycles to a stalled decoder; at most 16 symbols are skipped, and the
       pull-in figures of Loop gains are stated for 8 or fewer.
     - bench runs ``workload``, ``sps5p3``, ``sps8`` and ``sps16``, where no isolated burst skips, ``backpressure``,
       whose bursts after the stall skip, and ``sps16``'s back-to-back run; the loss of pull-in beyond 8 skips is
       listed in the README
   * - F4
     - The slip flag compared the new lane offset with the old for a decrease, which marks each step down instead of
       the wrap while the position moves back (SPS mod 4 above 2); at SPS mod 4 of exactly 2 the direction is not
       settled by the position alone.
     - moderate
     - The flag follows the direction that SPS mod 4 gives, the wrap from 0 to 3 at 2 or more, and the checker's
       rule with it.
     - bench run ``sps8`` (a burst at SPS 7.8 with its slips counted and one at 6.2 followed lane by lane)
   * - F5
     - scan_clk's skew was measured nowhere, and the scan-clock script balanced tree means on a sample of sinks
       through an inverter left by placement's repair, so the spread over all sinks of the three trees (1.947 ns at
       ss on release 1.7) was unbounded; the timing-loop check reported the shortest path of the loop.
     - serious
     - The clock report measures scan_clk in shift mode over every sink at each corner against 0.8 ns, the scan
       clock is balanced over every sink, and the loop check reports the longest path.
     - ``make clocks`` and ``make clocks-bad``, ``make loop-latency`` and ``make loop-latency-bad`` (within ``make
       compact-peak-checks``, runs/release18.rst)
   * - F6
     - Release 1.8's netlist drew the correlator's delay line and peak logic, the tracker control and the scheduler
       deep into the channel between replay hi and FIFO lo, whose wires overflowed its north mouth by 448 tracks on
       the flow's draw and missed setup at func ss by 1.164 ns after detailed routing.
     - serious
     - The foot of that channel, 250 um high, takes buffers only (``SOUTH_POCKET``), chosen from global-route trials
       of two draws at 250 and 400 um against the draws without it.
     - the trial record (``make compact-peak-trial``, runs/release18.rst) and the flow's own global route; sign-off's
       slack

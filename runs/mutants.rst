Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and runs the twelve bench runs on each.
The first run of the complete bench (``--only lock,design,bench,coverage,mutants``) passed the bars with seven
survivors. Four got better tests, and three remain, each because no port can show it under the specification's
own rules. Coverage in the same run: 98.4% of lines, 97.2% of branches.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test added, or why it stays
   * - 5
     - ``trk_ctrl``: bit 0 of the active unique word stuck at 0, so the loops take +(1+j) as the first unique-word
       symbol
     - ``tloop``: sps 16.8, strong carrier gain, a unique word starting with a 1 and a carrier phase step where the
       unique word starts; symbol 2 lands in the wrong quadrant
   * - 92
     - ``trk_ctrl``: the seed also takes symbols of the previous burst still in the pipeline at the load
     - ``tloop``: bursts placed so that the next result waits and the load comes with symbols in flight; a symbol
       45 degrees off fails the scale check
   * - 100
     - ``sched_taps``: the PN table's port 1 reads in every cycle, so a bus access to the last-loaded entry never
       gets the port
     - ``tables``: isolated accesses to that entry are held to the wait-state table of doc/interface.rst
   * - 106
     - ``trk_carrier``: the starting phase is always the octant at 3/16 cycle
     - ``tloop``: the carrier loop held almost still and bursts sent at other octants, so every symbol rests on the
       starting phase
   * - 7
     - ``sym_format``: the end address of a listed burst is also written in the flush cycle
     - stays: an end address is read only while its entry is closed, every flush clears the closed bits, and a bit
       is set again only together with a fresh end address
   * - 96
     - ``trk_ctrl``: the tail of a flushed burst is dropped for one cycle instead of until the pipeline is empty
     - stays: the flush holds the formatter for about 20 cycles while it walks its list, and the symbols in flight
       arrive within 6 cycles and are ignored there
   * - 97
     - ``corr_peak``: the delay-line length is loaded in every cycle but the take
     - stays: it differs only if SPS changes during a search or in the cycle before a take, which the
       specification forbids (SPS may change only while no descriptor is queued or running)

After the new tests: 29 of 30 and 18 of 20 caught (bars 85% and 70%), all twelve runs passing in 1.7 s.

Release 1.3 (functional ECO)
----------------------------

The ECO's configuration (``signoff/alyssum_sync_eco.toml``) keeps every unit beside the register block as written,
since release 1.2's configuration draws their mutants, so its 30 and 20 mutants fall in ``ahb_register_side``, which
the ECO changes, and in the wiring of the register block and the top, which cannot be kept. The bench is the
patched one (``eco/bench.patch``), twelve runs, four of them regenerated (workload, reset_fec, search, wrap).

The first run of that draw caught 24 of 30 (bar 26) and 17 of 20. Five survivors got better tests, each a
behaviour that doc/interface.rst or doc/plan.rst states and the bench did not check:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test added
   * - 9
     - bit 6 of the address stuck at 0 in the decode of MISSES, so an unused address reads MISSES[10:8]
     - ``wrap``: 256 more miss headers take MISSES to 0x108, and every unused register address below 0x400 is read
       while HEADERS and ABORTS hold 0xFFFF; each must read 0
   * - 29
     - bit 15 of UW3 inverted
     - ``search``: a UW3 burst with two inverted symbols at UWCHECK = 2, so that one more wrong bit of the word sets
       the header's unique-word flag
   * - 97
     - every access whose low address bits are 0x02 writes the search window, table accesses included
     - ``wrap``: each table entry whose number equals a register's word address is written in both tables with the
       complement of that register, and the registers are read back
   * - 102
     - the drift table's bus port stays granted after a bus access, repeating the access
     - ``search``: the last bus access before burst 84's write-back is a write of its drift entry, and the entry
       must have changed after the write-back (bus op CHANGED)
   * - 95
     - the register side is ready as soon as no request is seen, without its ten settle cycles
     - every run: a transfer accepted less than 190 ns after the release of ``rst_smp_n`` must end with ERROR

After the new tests: 26 of 30 and 20 of 20 caught (bars 85% and 70%), coverage 98.5% of lines and 97.2% of
branches (``signoff run signoff/alyssum_sync_eco.toml --only design,bench,coverage,mutants`` on commit cb3137c).
Four survivors remain:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it stays
   * - 4
     - bit 1 of the settle count read inverted, so the register side is ready one ``clk_smp`` cycle early after a
       reset
     - the first answer moves by one cycle inside the band that doc/interface.rst leaves open (ERROR before 190 ns,
       OKAY from 255 ns after the release)
   * - 11
     - the drift table's read port enabled in every cycle
     - the tracker takes the read data three cycles after its own read (``seed_pipe`` in ``trk_ctrl``), while the
       address holds, so the extra reads return the same word unless that entry is written within those cycles;
       no run writes it there (a listed weakness)
   * - 19
     - a write-back waits while the tracker reads another drift entry, and goes ahead while it reads the same one
     - the first changes only when a write-back lands, by one cycle; the second gives the read the old word in the
       simulation model of the SRAM, as waiting does. The bench never puts a seed read and a write-back of the same
       terminal in one cycle, so the macro's own behaviour for that case is not exercised (a listed weakness)
   * - 22
     - bit 15 of MISSES' increment stuck at 0
     - MISSES would have to pass 0x7FFF, 32,768 miss headers at about 39 cycles each (1.3 million cycles); the wrap
       run takes it to 0x108, and saturation is checked on HEADERS and ABORTS

84 MHz grade
------------

The grade's configuration (``signoff/alyssum_sync_84.toml``) has no keep list, so its 30 and 20 mutants are drawn
over the whole design, in release 1.3's RTL as ``make grade84-sources`` patches it under ``build/grade84/src``. The
bench is release 1.3's with the grade's own patch (``grade84/bench.patch``), twelve runs at a clk_smp period of
11.904 ns. The patch reads the cases from the grade's copy and aims the search run's counter trials from the clk_smp
period. The trial write is started at the clk_ahb edge that lands it on the aimed clk_smp edge, counting the three
clk_ahb edges to the launch, the two synchronizer stages and the register side's two edges. It adds one check, that
the located clears fall both before and after the counting edge.

The run ``signoff run signoff/alyssum_sync_84.toml --only design,bench,coverage,mutants``, on the sources that
``make grade84-sources`` makes from commit d5acdaa with ``grade84/bench.patch`` added, caught 29 of 30 and 18 of 20
(96.7% and 90.0%, bars 26 and 14), with 98.5% of lines and 97.2% of branches covered. The draw is the one of release
1.2, because it is made from each expression's text and the counter patch touches only ``ahb_register_side``. Its
three survivors are the same as there, and none of them can be seen at the ports. Their causes rest on the protocol
and on cycle counts inside clk_smp, so the shorter period leaves them as they were:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it stays
   * - 7
     - ``sym_format``: the end address of a listed burst is also written in the flush cycle
     - an end address is read only while its entry is closed, a flush clears every closed bit, and an entry is
       closed again only together with a new end address
   * - 96
     - ``trk_ctrl``: the tail of a flushed burst is dropped for one cycle instead of until the pipeline is empty
     - the symbols still in flight arrive within 6 cycles, while the flush holds the formatter for about 20 cycles
       as it walks its list, and the formatter ignores them there
   * - 97
     - ``corr_peak``: the delay-line length is loaded in every cycle but the take
     - the length differs only if SPS changes during a search or in the cycle before a take, and the specification
       allows SPS to change only while no descriptor is queued or running

The two drift-table survivors of the ECO's draw are not in this draw. Neither can be seen at the ports either, so
the patch has no test for them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test shows it
   * - 11
     - the drift table's read port enabled in every cycle
     - The wrapper registers the word of port 1 at every edge, and the tracker takes that register at the edge after
       the one that loaded its own read. An extra read before that one is overwritten by it, and a later one reaches
       the register only after the tracker has taken it. A bus write or write-back of the entry never meets the
       tracker's read in one cycle, since both wait for it. The word used is therefore the one read, with the mutant
       as without, even when the entry is written between the read and its use.
   * - 19
     - a write-back waits while the tracker reads another drift entry, and goes ahead while it reads the same one
     - The tracker never reads the entry of a write-back that is pending or being captured, because that seed is
       forwarded from the write-back register (Alyssum-SYNC interface, Shared resources), so the second case cannot
       occur. The first delays a write-back by one clk_smp cycle. Bus accesses to the drift table wait for it and
       seeds of its terminal are forwarded until it lands, so only the wait states of a table access move, and the
       specification sets no upper bound on them while a write-back is pending.

The search run's trials at the edge of a count, from the same bench and sources at both periods (the twelve runs in
Verilator, and the same counts in the four-state simulator):

.. list-table::
   :header-rows: 1

   * - clk_smp period
     - clears at the count
     - writes without CLEAR_COUNTS at the count
     - located clears before / after the count
   * - 12.5 ns
     - 2 of 14
     - 1 of 10
     - 5 / 7
   * - 11.904 ns
     - 1 of 14
     - 4 of 10
     - 6 / 7

At 11.904 ns release 1.3's bench lands no clear at the count and one write without CLEAR_COUNTS, of 24 trials, and
fails there. The patched bench with the three clk_ahb edges left out of its aim lands every clear after the count and
fails ``trial_totals`` at both periods.

Release 1.9: a fault in the derivative's table
----------------------------------------------

A one-line fault in ``rtl/trk_resamp.sv``, line 154, passed release 1.9's twelve bench runs: the case item ``5'd18:
outer_slope = 8'sd20`` written as ``5'd17``. With two items for phase 17 the first holds, and phase 18 takes the
default, 43. The outer slope of phase 18 weighs tap -1 at mu = 18 and tap 2 at mu = 13, so at those two phases the
derivative's coefficients sum to 23/256 instead of zero (doc/plan.rst, Tracker, Resampler), and the timing error
gains a term from the outer sample that pushes the position forward at mu = 18 and back at mu = 13. By that
arithmetic, where the symbols' phases run through every mu the two pushes come equally often and cancel, and where
they stand at one phase a push moves mu only to phase 19 or 12, which has the same four upper bits in the symbol
word; no run was made to measure either.

The test (``compact_peak/bench.patch``, commit 405c079) appends a burst to ``tloop``: no noise, SPS 5.03, 40 random
data symbols and then 400 symbols of +1+j at amplitude 31.58, under which every sample is 32+32j, so that each
symbol's mu lies about one phase beyond the last one's. Equal taps give a zero derivative at every phase, so the
timing error there is zero and the loop holds its position whatever its gains. A write of TLOOP = 0x00, the largest
gains, reaches the timing loop at the burst's 200th strobe, 80 symbols into the constant run (a probe of the run,
not part of the bench), and mu is judged within 2 sixteenths of each symbol's peak for the whole burst. The burst's
data come from a generator of their own, so the case's other eleven bursts and their stimulus are as before.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``make signoff-compact-peak-function`` (lock, design, bench) at 405c079
   * - release 1.9's
     - PASS, bench 18 of 18 items; over the new burst mu is within 1 sixteenth of each peak (a probe of the same
       case in Verilator: 272 symbols at 0, 180 at +1, 4 at -1)
   * - with the fault
     - FAIL, bench 17 of 18 items: ``tloop``, ``record 11 word 141: symbol 071e3215 (last 0 unique 0 slip 0 mu 7 Q
       483 I 533) is symbol 140, whose peak lies at 2.635 samples modulo 4: mu 10 expected``, four symbols after the
       new gains reach the loop

``tloop`` alone in the four-state simulator gives the same verdicts and the same failing word. Release 1.2's bench
(``tb/``, ``model/``, ``tests/cases``), which CI's sign-off of release 1.2's sources runs, does not have the burst:
its twelve runs pass with the fault (``make bench`` in Verilator). The gate-level bench of release 1.9's routed
netlist was not run with the new burst, and sign-off's mutant draw was not run again.

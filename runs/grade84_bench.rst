84 MHz grade: bench at two periods
==================================

Sign-off runs the bench at the first clock's period, 11.904 ns in the grade. Release 1.3's bench passes eleven of
its twelve runs there and fails ``search``::

    search seed 9 FAIL: bus operation 156: no clear was written at the edge of a count

The run sweeps CTRL writes, with and without CLEAR_COUNTS, across the clk_smp edge at which a late descriptor's miss
header is counted, and requires at least one write of each kind on that edge. It aimed each write a fixed 7 clk_smp
edges ahead. A bus write is presented at the clk_ahb edge after the one it starts from, accepted and launched one and
two edges later, taken by the two synchronizer stages at the next two clk_smp edges and applied by the register side
two edges after that. At 12.5 ns the 40 to 60 ns from the starting edge to the launch are 3.2 to 4.8 periods, so a
write takes 7 or 8 edges, and the phases of the two clocks repeat every 100 ns. At 11.904 ns the same span is 3.36
to 5.04 periods, a write takes 7, 8 or 9 edges, and the phases no longer repeat within the sweep. In the 24 trials
of seed 9 no clear and one write without CLEAR_COUNTS land on the edge. Over seeds 1 to 200, release 1.3's search
run fails 13 times at 11.904 ns and never at 12.5 ns.

Fix
---

``grade84/bench.patch``, applied after ``eco/bench.patch`` to the grade's copy, takes the clk_smp period from the
bench's ``period_ns`` argument, measures the clk_ahb period, and starts each located trial write at the clk_ahb edge
that lands it on the aimed clk_smp edge. Where two successive clk_ahb edges land two clk_smp edges apart, a trial
aimed between them lands on the neighbour nearer the count. The patch adds one check, that the located clears fall
both before and after the counting edge, and removes or loosens none. It also reads the cases from the grade's copy.
The model and the cases are release 1.3's.

Results
-------

The patched bench, every run at both periods, in Verilator (the sign-off bench) and in the four-state simulator
(``make bench`` with the grade's files):

.. list-table::
   :header-rows: 1

   * - figure
     - 12.5 ns
     - 11.904 ns
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - search: clears on the counting edge
     - 2 of 14
     - 1 of 14
   * - search: writes without CLEAR_COUNTS on the counting edge
     - 1 of 10
     - 4 of 10
   * - search: located clears before / after the counting edge
     - 5 / 7
     - 6 / 7
   * - reset_fec: abort counter outcomes 0 / 1
     - 4 / 8
     - 3 / 9
   * - workload throughput
     - 76.19 Mbaud
     - 80.02 Mbaud

Each of the 48 located trials landed on the edge that the aim predicted. The patched bench failed none of seeds 1
to 200 at either period. Sign-off's function groups on the grade's configuration
(``signoff run signoff/alyssum_sync_84.toml --only design,bench,coverage,mutants``, sources of d5acdaa with the
patch) passed with 80.02 Mbaud against the grade's 80.0, 98.5% of lines and 97.2% of branches, and 29 of 30 and 18
of 20 mutants (runs/mutants.rst, 84 MHz grade).

Checks seen to fail
-------------------

A copy of the patched bench whose aim leaves out the three clk_ahb edges to the launch landed every clear 2 to 9
edges after the count and failed ``trial_totals`` at both periods ("the located clears did not fall both before and
after the count"). Release 1.3's bench at 11.904 ns fails the existing coincidence check, as quoted above.

Not done
--------

The reset_fec run's abort sweep keeps its aim in 12.5 ns cycles, so its outcome split moves from 4 / 8 to 3 / 9; it
passed at seeds 1 to 40 at both periods and was left as it is. The bench's bound of 190 ns after the release of
``rst_smp_n``, before which a transfer must end with ERROR, is stricter than the grade's 182.8 ns (Alyssum-SYNC
interface, Resets). No run accepts a transfer in that band, so the bound was kept, since widening it would loosen a
check.

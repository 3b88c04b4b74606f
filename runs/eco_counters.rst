Functional ECO: counter clear and saturation
============================================

Release 1.3 adds CTRL.CLEAR_COUNTS and makes HEADERS, MISSES and ABORTS hold at 0xFFFF (doc/plan.rst, Register
map). The change came after release 1.2 was handed off, so it is made on release 1.2's routed database, which keeps
the outline, pins, power grid, clock trees and every placed cell of the release. This record covers the ECO's
working build and its sign-off record run on commit 715b5c3, which wrote the ECO's rows of runs/signoff.csv;
runs/release.rst has the release run of 1.3.

Patch
-----

The RTL patch (``eco/rtl.patch``) changes the counter block of ``ahb_register_side`` only: 13 lines in, 3 out. It
adds no register. The bench patch (``eco/bench.patch``) changes the bus master, the top-level bench, the reference
model and the case generator, and regenerates four of the twelve cases (workload, reset_fec, search, wrap); the
other eight are byte for byte those of release 1.2.

Synthesis of the patched RTL with the release's own script gives a whole new netlist (54,810 cells against 58,529
for release 1.2), since synthesis is not incremental. Only the fan-in cones of the 48 changed registers are taken
from it (``flow/eco_cone.py``): 174 cells, back to 66 register outputs (the counters themselves, the command
address, write flag and data bit 1, the access state and the formatter's three count strobes). The same script on
release 1.2's netlist gives 98 cells for the cones that they replace. Register names match between the two
netlists, gate and net names do not, so each new cell and net gets the prefix ``u_ahb_regs.u_register_side.eco``.

Targets
-------

The goals in ``signoff/alyssum_sync_eco.toml`` were set from these sizes before the first ECO run:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
     - first run
   * - cells_added
     - at most 210
     - the 174 cells of the new cones, and one buffer for every five of them for slew on the new wires
     - 191 (174 and 17 buffers)
   * - cells_removed
     - at most 98
     - the 98 cells of the old cones
     - 98
   * - cells_resized, cells_moved
     - 0
     - every cell of the start is locked in place and kept from repair
     - 0, 0
   * - nets_rerouted
     - at most 450
     - 174 new nets, 66 register outputs that gain loads, 98 nets that go with the old cones, 35 buffer nets and a
       fifth more for neighbours that the router moves
     - 393

Stage
-----

``flow/functional_eco.tcl`` runs on ``build/flow/final/alyssum_sync.odb`` in one session: fill removed, the edits
made inside an incremental global route, the old cones swept from the counters' data pins back (a gate goes when
nothing but antenna diodes is left on its output), each new cell placed at the mean of the pins that it drives,
from the registers backwards, and legalized with every start cell locked. The start's cells and signal nets are then
marked so that repair can only size and buffer the new logic, the changed nets lose their wires and are routed
again, and slew and load are repaired on the extracted wires until none is left. Fill, the final views and the
extraction are the release's own scripts, run again on the ECO's folders.

::

    functional eco: 174 cells and 48 register inputs from the cone list
    functional eco: 98 cells and 98 nets of the old logic removed
    functional eco: 240 nets to route
    functional eco: before round 1, 19 slew and 0 load violations on the extracted wires
    functional eco: round 1 added 17 buffers
    functional eco: before round 2, 0 slew and 0 load violations on the extracted wires
    functional eco: 0 antenna violations
    functional eco: 28 s

The first placement put each new cell at the mean of all its neighbours. The cells fed by the formatter's count
strobes, which sit far from the register block, then landed halfway, and 71 slew violations needed 34 buffers.
Placing each cell beside what it drives leaves one long wire on each strobe, as release 1.2 had, and 19 violations
that 17 buffers mend, most of them on the two decoded clear and increment enables that reach all 48 counters. A
first run also marked the supply nets as kept, so global_connect left the fill cells unpowered and the sign-off's
grid check failed on 516,244 pins; the marks now cover signal nets only and are taken off before the database is
written.

The router moved 105 nets of the start besides the 191 new and 98 removed ones, four clock nets among them (one
branch of the clk_smp tree and three of its leaves near the register block). The clock tree's cells, places and
sinks are unchanged, and the frozen check passes on them.

In the release run of 1.3 (a fresh clone, 8 threads, runs/release.rst), release 1.2 went from synthesis to its
final DEF in 4 min 35 s and on to its GDS and slack tables in 1 min 24 s more; the ECO then went from the patched
copy to its final DEF in 1 min 30 s, of which its synthesis took 22 s and the ECO stage 58 s, and on to its GDS and
slack tables in 2 min 30 s more, with the CI run of 6ee4fd9 beside it. So the ECO takes about a third of a full
rebuild's time to its DEF, and most of that is the rerouting and repair inside the stage. Both DEFs and both
netlists of that run are byte for byte those of the working build, so the list of removed cells in the frozen table
holds for a rebuild of release 1.2 with these scripts and tool versions.

.. image:: eco.png
   :width: 640

The ECO's cells (red) lie among the counters (blue) in the register block, east of the die's centre; the window is
181 x 90 um.

Sign-off
--------

``signoff run signoff/alyssum_sync_eco.toml --record`` on commit 715b5c3 gave ``SIGNOFF PASS alyssum_sync-eco: 30
passed; not applicable: rebuilt, levels, faults, record`` in about 49 minutes (the checks run side by side; drc
ended last, 2,900 s after the start, lvs at 1,630 s, rtl at 1,358 s and gatesim at 1,113 s). Its frozen check
compares the ECO's layout with release 1.2's routed DEF, and its goals all pass:

::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass clock_tree: 0 changes
    pass placement: 0 changes
    note: placement: frozen.except allows 98 changes
    figures: cells_added=191 cells_removed=98 cells_resized=0 cells_moved=0 nets_rerouted=393
    PASS  frozen       7 of 7 items passed, 697 s
    PASS  goals        7 of 7 items passed, 0 s

Equivalence proves the ECO netlist against the resynthesized patched netlist, all 11,462 registers' next states,
clocks and resets and all 68 outputs; the rtl check matches it with the patched RTL. The bench passes on the
patched RTL, on the resynthesized netlist and on the final netlist from three random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (record run of c1f3f64)
     - ECO
   * - setup slack func ss / tt / ff (ns)
     - 0.427 / 3.968 / 4.422
     - 0.427 / 3.967 / 4.422
   * - hold slack func ss / tt / ff (ns)
     - 0.279 / 0.110 / 0.038
     - 0.261 / 0.101 / 0.032
   * - setup slack shift ss / tt / ff (ns)
     - 13.215 / 15.778 / 16.848
     - 13.240 / 15.791 / 16.854
   * - hold slack shift ss / tt / ff (ns)
     - 0.354 / 0.183 / 0.095
     - 0.354 / 0.183 / 0.095
   * - recovery / removal from ``rst_ahb_n`` at ss, tt, ff (ns)
     - 6.599 / 0.732, 7.352 / 0.454, 7.687 / 0.303
     - 6.600 / 0.731, 7.352 / 0.454, 7.687 / 0.302
   * - clk_smp insertion at ss / tt / ff (ns), skew at ss
     - 3.165 / 1.752 / 1.175, 0.348
     - 3.166 / 1.753 / 1.175, 0.348
   * - standard-cell area (um2)
     - 857,287
     - 857,713 (+426)
   * - hold buffers
     - 469 cells, 0.39%
     - 469 cells, 0.39%
   * - static IR drop VPWR, VGND
     - 0.07% (1.29 mV), 0.05% (0.86 mV)
     - 0.07% (1.29 mV), 0.05% (0.86 mV)
   * - power at the workload (mW)
     - 92.5
     - 92.5
   * - global-route overflow (tracks)
     - 9 at global route, 6 after its repairs
     - 9 after the incremental route of the ECO's nets, 6 after its repair round
   * - wire length (m), DRC, LVS, router violations, antennas
     - 3.611, 0, clean, 0, 0
     - 3.618, 0, clean, 0, 0

The worst hold path is the same descriptor input path in both (``desc_data[21]`` to the scheduler's port
register). Its capture clock arrives 5 ps later at ff after the router moved the clk_smp branch above it, which
takes 6 ps of its slack; no ECO cell is on it. Paths through the SRAMs rest on their typical-only views and are
estimates.

The project's own checks on the ECO database pass: ``make eco-checks`` (insertion, skew and hold-buffer area, the
four-state reset simulation of the patched RTL, the scan shift through all eight chains on the routed netlist along
the chain description traced in the ECO database, the timing-loop latency of the resynthesized netlist, and
recovery and removal from ``rst_ahb_n``), here on the record run's build:

::

    ss_100C_1v60  clk_smp   11038     3.166     3.052     3.400     0.348 pass
    ss_100C_1v60  hold buffers 469 cells, 3363.2 um2 of 857712.6 um2 standard cells, 0.39% pass
    reset-x: PASS, 4825 output samples known, 400 clk_smp cycles after the last release
    scan-shift: PASS, 8 chains, 11462 flops, 1945 shifts at 40.0 ns
    loop-latency: PASS, 7 register stages from resampler output to lane offset (limit 8)
    reset-timing: PASS recovery and removal from rst_ahb_n met in func at ss, tt and ff

What was not checked
--------------------

The bench reaches 0xFFFF in HEADERS and ABORTS, not in MISSES, since misses come only through the scheduler, at
about 39 cycles each, and 65,535 of them would take about 43 s of simulation alone; MISSES reaches 0x108 (264). The
rule for a count in the clearing cycle is checked exactly for HEADERS and MISSES, whose counting edge the bench
locates from the ports, and for ABORTS only as an outcome of 0 or 1 equal to HEADERS, since abort headers follow a
``clk_fec`` reset through a synchronizer. runs/mutants.rst lists the mutants of the ECO's draw. In the four-state
simulator the wrap run on the timing netlist took 186 s (``make eco-handoff``, beside a sign-off run), against under
a minute before the 256 miss headers and the register reads were added.

First whole sign-off
====================

The whole sign-off ran on the routed design of commit 6dff4b2 (the flow's final DEF, GDS and netlist, frozen in a
copy while the clock tree was still being worked on), in both modes at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, in 27 minutes. It ended ``SIGNOFF FAIL`` with 28 checks passing and two failing: ``drc`` and
``record``.

::

    FAIL  drc          3 of 4 items passed, 1607 s
            fail rule/npc.2: 5 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
            at (1457.20, 469.33) in alyssum_sync, (350.44, 632.64) in alyssum_sync, (784.38, 730.58) ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for alyssum_sync: run once with --record, and commit it
    PASS  lvs          11 of 11 items passed, 982 s
    PASS  slack        45 of 45 items passed, 334 s
    PASS  ir           2 of 2 items passed, 615 s

All five npc.2 markers sit on the edge between a ``sky130_fd_sc_hd__and2_0`` and its neighbour (an ``o21ai_0``,
``o21ai_1`` or ``clkbuf_1``), whichever way the pair is flipped. The fix bars ``and2_0`` from synthesis and from
every repair step of the layout, so that no such pair can form. The record check needs a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func ss / tt / ff (ns)
     - 0.432 / 3.976 / 4.419
   * - hold slack, func ss / tt / ff (ns)
     - 0.238 / 0.105 / 0.054
   * - setup slack, shift ss (ns)
     - 15.668
   * - hold slack, shift ss / tt / ff (ns)
     - 0.377 / 0.212 / 0.101
   * - clk_smp mean arrival, ss / tt / ff (ns)
     - 3.668 / 2.038 / 1.360
   * - clk_fec, clk_ahb mean arrival at ss (ns)
     - 1.964, 0.977
   * - clock skew, port skew (ns)
     - 0.492, 0.099
   * - power at the workload (mW)
     - 92.3, of which the SRAMs 45.4
   * - static IR drop
     - 0.04% (0.73 mV), fed over the block's met5 pins
   * - router violations, DRC markers
     - 0, 5
   * - coverage, lines / branches
     - 98.4% / 97.2%
   * - mutants caught, all / control
     - 96.7% / 90.0%
   * - utilization with the macros
     - 71.9%

The IR drop is fed over every top strap of the block, which is how a block's grid is reached from the chip, so the
figure is the block's own share of the 2% limit; the chip's share adds to it. Paths through the SRAMs rest on their
typical-only views and are estimates.

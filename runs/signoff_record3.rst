Whole sign-off of c1f3f64
=========================

A fresh clone of commit c1f3f64 with an empty build folder ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``: synthesis, the layout to GDS, the whole sign-off with ``--record`` (which wrote
runs/signoff.csv), and the project's own checks after it, in 35 minutes in all. It is the layout of the third
round of the global-route work (runs/global_route.rst) with the clock balance of the routed-design repair
(runs/clock_latency.rst), and the design that the README's figures and the hand-off views come from.

::

    PASS  electrical   19 of 19 items passed, 275 s
    PASS  slack        45 of 45 items passed, 283 s
    PASS  ir           2 of 2 items passed, 615 s
    PASS  lvs          11 of 11 items passed, 1057 s
    PASS  drc          3 of 3 items passed, 1740 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS alyssum_sync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's folder, where the locked limits are not beside it; the
copy in signoff/ is the one that the configuration includes. The record check is not applicable in a run that
writes the record.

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
    pass  utilization 45.5% of the core less macros (plan: 44-48%), 69.2% with macros; core 2204.8 x 1387.2 um
    floorplan check: passed

The scan shift ran twice, on the placed netlist with the description of the placed database and on the routed
netlist with the description that is handed off. The routed-design repair put a clock buffer beside six SRAM clock
pins and two lockup latches (``eco: 8 clock buffers``), added one hold cell and found no slew or load violation on
the extracted wires after its detailed route.

Figures
-------

Slacks are the sign-off command's, the worst over every check of each kind (setup, recovery, output and latch
checks; hold, removal and output hold checks), read from its timing tables.

.. list-table::
   :header-rows: 1

   * - figure
     - 78043dd (runs/signoff_record2.rst)
     - c1f3f64
   * - die (um), area (um2), aspect
     - 2,265.5 x 1,455.2, 3,296,756, 1.56
     - the same
   * - utilization at detailed placement, of the core less macros
     - 45.4%
     - 45.5%
   * - setup slack func ss / tt / ff (ns)
     - 0.444 / 3.935 / 4.423
     - 0.427 / 3.968 / 4.422
   * - hold slack func ss / tt / ff (ns)
     - 0.310 / 0.130 / 0.054
     - 0.279 / 0.110 / 0.038
   * - setup slack shift ss / tt / ff (ns)
     - 13.364 / 15.876 / 16.900
     - 13.215 / 15.778 / 16.848
   * - hold slack shift ss / tt / ff (ns)
     - 0.401 / 0.194 / 0.100
     - 0.354 / 0.183 / 0.095
   * - recovery / removal from ``rst_ahb_n`` at ss, tt, ff (ns)
     - 5.958 / 0.928, 7.082 / 0.491, 7.495 / 0.341
     - 6.599 / 0.732, 7.352 / 0.454, 7.687 / 0.303
   * - clk_smp insertion at ss / tt / ff (ns)
     - 3.271 / 1.810 / 1.211
     - 3.165 / 1.752 / 1.175
   * - clk_smp skew at ss (ns)
     - 0.359
     - 0.348
   * - hold buffers
     - 471 cells, 0.40%
     - 469 cells, 0.39%
   * - global-route overflow at global route, after its repairs and the antenna repair (tracks)
     - 11, 9
     - 9, 6
   * - standard-cell area (um2), wire length (m), power at the workload (mW)
     - 839,508, 3.60, 91.9
     - 857,287, 3.61, 92.5
   * - static IR drop VPWR, VGND
     - 0.11% (1.95 mV), 0.07% (1.20 mV)
     - 0.07% (1.29 mV), 0.05% (0.86 mV)
   * - DRC, router violations, antennas
     - 0, 0, 0
     - 0, 0, 0

Paths through the SRAMs rest on their typical-only views and are estimates. The clk_smp insertion delay is under
the 3.2 ns aimed at for the first time since ec64240, and the skew is slightly lower than before although the
placement spreads the registers differently; without the clock balance the same layout had 0.509 ns
(runs/clock_latency.rst). The worst hold at func ff is now a descriptor input path, 0.038 ns, where it was a sample
input path at 0.054 ns (runs/worst_paths.rst).

Hand-off
--------

The hand-off views, their checks and the bench on the routed netlist were made from the same build after the
sign-off: ``make handoff``, ``make handoff-check`` (``handoff check: PASS, 6 scenes``), ``make handoff-check-bad``
(the plain, Liberty and timing checks each failed on its bad input), ``make gate-sim`` (12 runs in 38 s, workload
76.19 Mbaud), ``make gate-sim-bad`` (the workload run failed as it must), ``make scan-shift-routed-bad`` (five
broken inputs fail), ``make reset-timing`` and ``make worst-paths``.

What was not run
----------------

The release run of this layout is recorded in runs/release.rst. No trial of the tree settings was made on this
placement.

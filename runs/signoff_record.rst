Whole sign-off of ec64240
=========================

A fresh clone of commit ec64240 with an empty build folder ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``: synthesis, the layout to GDS, the whole sign-off with ``--record`` (which wrote
runs/signoff.csv), and the project's own checks after it. The flow took 11 minutes and the sign-off 31, most of
it in the DRC. It is the design that the README's figures and the hand-off views come from.

::

    PASS  slack        45 of 45 items passed, 304 s
    PASS  electrical   19 of 19 items passed, 299 s
    PASS  lvs          11 of 11 items passed, 1087 s
    PASS  drc          3 of 3 items passed, 1813 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS alyssum_sync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's folder, where the locked limits are not beside it; the
copy in signoff/ is the one that the configuration includes. The record check is not applicable in a run that
writes the record.

The project's own checks after it:

::

    ss_100C_1v60  clk_smp   11037     3.028     2.859     3.231     0.372 pass
    ss_100C_1v60  hold buffers 313 cells, 1889.3 um2 of 835804.1 um2 standard cells, 0.23% pass
    reset-x: PASS, 4825 output samples known, 400 clk_smp cycles after the last release
    scan chains: PASS, 8 chains, 11462 flops, 4 lockup latches, lengths 1432 1433 1433 1433 1432 1433 1433 1433
    scan-shift: PASS, 8 chains, 11462 flops, 1945 shifts at 40.0 ns
    loop-latency: PASS, 7 register stages from resampler output to lane offset (limit 8)
    reset-timing: PASS recovery and removal from rst_ahb_n met in func at ss, tt and ff
    flow check: PASS, every endpoint constrained in its mode
    pass  utilization 45.3% of the core less macros (plan: 44-48%), 69.1% with macros; core 2204.8 x 1387.2 um
    floorplan check: passed

The scan shift ran twice, on the placed netlist with the description of the placed database and on the routed
netlist with the description that is handed off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 7fbdee7 (runs/signoff_final.rst)
     - ec64240
   * - die (um), area (um2), aspect
     - 2,265.5 x 1,455.2, 3,296,756, 1.56
     - the same
   * - utilization at detailed placement, of the core less macros
     - 45.4%
     - 45.3%
   * - setup slack func ss / tt / ff (ns)
     - 0.426 / 3.747 / 4.293
     - 0.307 / 3.638 / 4.232
   * - hold slack func ss / tt / ff (ns)
     - 0.209 / 0.091 / 0.046
     - 0.258 / 0.119 / 0.063
   * - setup slack shift ss / tt / ff (ns)
     - 15.323 / not kept / not kept
     - 15.260 / 16.728 / 17.378
   * - hold slack shift ss / tt / ff (ns)
     - 0.438 / 0.203 / 0.094
     - 0.479 / 0.212 / 0.093
   * - recovery / removal from ``rst_ahb_n`` at ss, tt, ff (ns)
     - not timed
     - 7.319 / 0.318, 7.748 / 0.233, 7.953 / 0.162
   * - clk_smp insertion at ss, flow report / sign-off mean arrival (ns)
     - 3.346 / 3.369
     - 3.028 / 3.039
   * - clk_smp skew at ss (ns)
     - 0.445
     - 0.372
   * - hold buffers
     - 588 cells, 0.40%
     - 313 cells, 0.23%
   * - global-route overflow at global route, after its repairs and the antenna repair (tracks)
     - 324, 475
     - 179, 173
   * - standard-cell area (um2), power at the workload (mW)
     - 840,850, 92.9
     - 835,804, 91.4
   * - static IR drop, DRC, router violations, antennas
     - 0.04%, 0, 0, 0
     - 0.04% (0.73 mV), 0, 0, 0

Paths through the SRAMs rest on their typical-only views and are estimates. The setup slack fell by 0.12 ns at
ss; the worst path is inside the correlator (``u_corr_mf.taps[40]`` to ``group_sum[0][1][1][8]``), logic depth
rather than wire, and runs/worst_paths.rst lists the ten worst.

What was not run
----------------

``signoff run --release`` was run on the next commit, with the documents and the record (runs/release.rst).

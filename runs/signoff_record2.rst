Whole sign-off of 78043dd
=========================

A fresh clone of commit 78043dd with an empty build folder ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``: synthesis, the layout to GDS, the whole sign-off with ``--record`` (which wrote
runs/signoff.csv), and the project's own checks after it, in 29 minutes in all. It is the layout of the second
round of the global-route work (runs/global_route.rst), and the design that the README's figures and the
hand-off views come from.

::

    PASS  electrical   19 of 19 items passed, 223 s
    PASS  slack        45 of 45 items passed, 227 s
    PASS  ir           2 of 2 items passed, 516 s
    PASS  lvs          11 of 11 items passed, 913 s
    PASS  drc          3 of 3 items passed, 1480 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS alyssum_sync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's folder, where the locked limits are not beside it; the
copy in signoff/ is the one that the configuration includes. The record check is not applicable in a run that
writes the record.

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
    pass  utilization 45.4% of the core less macros (plan: 44-48%), 69.2% with macros; core 2204.8 x 1387.2 um
    floorplan check: passed

The scan shift ran twice, on the placed netlist with the description of the placed database and on the routed
netlist with the description that is handed off. The routed-design repair stage moved the one load that an earlier
repair had left on ``rst_fec_n``'s net behind a buffer of its own (``eco: 1 loads of port rst_fec_n moved behind a
buffer of their own``) and found no slew or load violation on the extracted wires.

Figures
-------

Slacks are the sign-off command's, the worst over every check of each kind (setup, recovery, output and latch
checks; hold, removal and output hold checks), read from its timing tables.

.. list-table::
   :header-rows: 1

   * - figure
     - ec64240 (runs/signoff_record.rst)
     - 78043dd
   * - die (um), area (um2), aspect
     - 2,265.5 x 1,455.2, 3,296,756, 1.56
     - the same
   * - utilization at detailed placement, of the core less macros
     - 45.3%
     - 45.4%
   * - setup slack func ss / tt / ff (ns)
     - 0.307 / 3.638 / 4.232
     - 0.444 / 3.935 / 4.423
   * - hold slack func ss / tt / ff (ns)
     - 0.258 / 0.119 / 0.063
     - 0.310 / 0.130 / 0.054
   * - setup slack shift ss / tt / ff (ns)
     - 15.260 / 16.728 / 17.378
     - 13.364 / 15.876 / 16.900
   * - hold slack shift ss / tt / ff (ns)
     - 0.479 / 0.212 / 0.093
     - 0.401 / 0.194 / 0.100
   * - recovery / removal from ``rst_ahb_n`` at ss, tt, ff (ns)
     - 7.319 / 0.318, 7.748 / 0.233, 7.953 / 0.162
     - 5.958 / 0.928, 7.082 / 0.491, 7.495 / 0.341
   * - clk_smp insertion at ss / tt / ff (ns)
     - 3.028 / 1.673 / 1.120
     - 3.271 / 1.810 / 1.211
   * - clk_smp skew at ss (ns)
     - 0.372
     - 0.359
   * - hold buffers
     - 313 cells, 0.23%
     - 471 cells, 0.40%
   * - global-route overflow at global route, after its repairs and the antenna repair (tracks)
     - 179, 173
     - 11, 9
   * - standard-cell area (um2), wire length (m), power at the workload (mW)
     - 835,804, 3.67, 91.4
     - 839,508, 3.60, 91.9
   * - static IR drop VPWR, VGND
     - 0.04% (0.73 mV), 0.04%
     - 0.11% (1.95 mV), 0.07% (1.20 mV)
   * - DRC, router violations, antennas
     - 0, 0, 0
     - 0, 0, 0

Paths through the SRAMs rest on their typical-only views and are estimates. The met4 straps stand four times as
far apart as in ec64240, which raised the static drop from 0.04% to 0.11% of the supply, against the 2% limit.
The clk_smp latency rose by 0.24 ns to 3.271 ns at ss, the step that runs/clock_latency.rst found whenever the
tree builder's choice of levels changes; it is 0.23 ns under the 3.5 ns limit and above the 3.2 ns aimed at. This
tree was not followed level by level. The shift-mode
setup slack fell by 1.9 ns at ss and stays over 13 ns.

The final slack table, the hand-off views and the hand-off check were made again in the same build with later
scripts, which change neither the layout nor its parasitics:

- b41eec8 times each mode and corner of the final slack table in a session of its own. Read with the three corners
  in one session, as 78043dd's scripts did, the table gave hold 0.140 ns at func tt, 0.062 ns at func ff and
  0.406 ns at shift ss, against 0.126, 0.054 and 0.391 ns alone and sign-off's 0.130, 0.054 and 0.401 ns. With
  those figures the hand-off check failed in three scenes, and the worst-path report, which times one corner at a
  time, refused its own cross-check against them.
- With b41eec8 the hand-off check still failed in the shift mode at ss, 0.382 ns against 0.391 ns, on the path
  from ``scan_in[1]`` to a scan input. Probes: the router's timer on the hand-off netlist, SPEF and plain
  constraints read 0.381 ns, and on the same netlist and SPEF with the project's constraints 0.391 ns, where the
  hand-off timer (OpenSTA) read 0.384 ns with the diodes in the netlist; the scan clock reached the budget's
  reference register at 6.335 ns in the one and 6.332 ns in the other. So 2 ps came from the antenna diodes that the
  timing netlist left out and 7 ps from the two timers.
- 826033e and f876553 keep the diodes in the timing netlist and read the block's reference with the hand-off timer
  on that netlist and the project's constraints. The check then passes in all six scenes (``handoff check: PASS, 6
  scenes``), ``make handoff-check-bad`` still fails on each bad input, and ``make gate-sim`` passes all twelve runs
  on the new timing netlist in 40 s (workload 76.19 Mbaud).

What was not run
----------------

``signoff run --release`` was run on commit 826898f, release 1.1 (runs/release.rst), with the same figures. The
hand-off views, the bench on the routed netlist, the worst paths and the recovery and removal check were made from
the same build after the sign-off. ``make ci`` on a fresh clone of beeba94 with an empty HOME ended ``13 passed, 0
failed`` in 365 s.

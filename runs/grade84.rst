84 MHz grade: layout and sign-off
=================================

The grade is release 1.3's RTL synthesized and laid out anew with clk_smp at 11.904 ns, in release 1.3's core and
with its signal pins (``make grade84-final``, settings in ``flow/grade84.mk``). runs/grade84_budget.rst records how
the setup budget was planned and the first two layouts; this record follows the grade from its first sign-off to the
layout that is released.

First sign-off
--------------

The first layout in release 1.3's slot (runs/grade84_budget.rst, First route) met timing in sign-off's timing groups (0.288 ns of setup,
0.055 ns of hold). Its whole sign-off with ``--record`` failed on one item of the crossings check:

::

    FAIL  crossings    6 of 7 items passed, 366 s
        fail reset/rst_fec_n: rst_fec_n to u_rst_fec_sync.stage1: stage 1 of 2 (u_rst_fec_sync.stage1) must feed
        one flip-flop of its own clock and nothing else, and feeds scan_lockup_6_3, u_rst_fec_sync.stage2
    SIGNOFF FAIL alyssum_sync_84 (not signed off): 29 passed; failed: crossings

The stitch cuts the flops into eight stripes of equal count from west to east. In the grade's placement the
boundary between stripes 6 and 7 left one clk_fec flop in stripe 6, the reset synchronizer's first stage, so chain 6
passed a lockup latch into it and another out of it, and the second latch became a load of that stage. In release
1.2 every clk_fec flop fell in stripe 7. The stitch script now moves a flop that is alone in its domain within a
stripe to the neighbouring stripe with more of its domain, in exchange for the clk_smp flop nearest to the
boundary, and never lets a synchronizer's first stage end a domain run (commit cfccfca). Release 1.2's stitch and
placement are unchanged by it, byte for byte.

The released layout
-------------------

With the new stitch, ``u_rst_fec_sync.stage1`` moves to chain 7, the chains keep 1,432 and 1,433 flops with six
lockup latches, and the placement that follows differs from the first one's. The flow's report then reads 0.206 ns
of setup at func ss (0.111 ns before) and sign-off 0.394 ns (0.288 ns). The ten worst setup paths, split as in
runs/grade84_budget.rst (``make grade84-paths``):

::

    #   slack  start  logic  wire   data_derate  clock_derate  skew    setup  endpoint
    1   0.206  0.786  8.902  0.557  0.512        0.154         -0.017  0.443  u_tracker.u_carrier.deriv_q_cos[19]
    2   0.242  0.786  8.864  0.557  0.510        0.154         -0.010  0.443  u_tracker.u_carrier.deriv_q_cos[18]
    3   0.324  0.693  8.629  0.826  0.507        0.073         0.046   0.448  u_corr_peak.square_current[2][15]
    4   0.326  0.863  7.853  1.413  0.506        0.154         -0.015  0.451  u_tracker.u_carrier.deriv_i_sin[18]
    5   0.331  0.785  8.457  0.803  0.502        0.211         -0.005  0.462  u_corr_mf.group_sum[1][3][2][8]
    6   0.333  0.863  7.853  1.413  0.506        0.154         -0.015  0.436  u_tracker.u_carrier.deriv_i_sin[19]
    7   0.341  0.814  8.267  0.918  0.500        0.212         0.031   0.460  u_corr_mf.group_sum[1][1][2][5]
    8   0.346  0.863  7.717  1.521  0.505        0.154         -0.009  0.453  u_tracker.u_carrier.deriv_q_sin[18]
    9   0.349  0.773  8.352  0.874  0.500        0.212         0.029   0.458  u_corr_mf.group_sum[1][0][2][5]
    10  0.351  0.750  7.969  1.242  0.498        0.210         0.068   0.461  u_corr_mf.group_sum[1][0][2][8]

The derotator still leads, now with 8.9 ns of logic and 0.56 ns of wire on its worst path. The worst hold paths at
func ff start at the AHB write data inputs (0.052 ns by the flow, through one buffer), the descriptor inputs hold
with 0.088 ns or more, and in shift mode the worst is a logic-free hop from ``u_corr_mf.filter_index[2]`` to
``u_corr_peak.align_index[2]`` with 0.086 ns at ff. clk_smp's insertion delay at ss fell to 3.089 ns. Global
routing ended with 6 tracks of overflow on 5 gcell edges, and 6 after its repairs, at the mouth of the channel
between replay hi and FIFO lo, each edge with free physical tracks; detailed routing cleared it.

Sign-off record
---------------

``signoff run signoff/alyssum_sync_84.toml --record`` on the build of dc97fc4 (the released layout) wrote the
grade's figures to runs/signoff.csv, unchanged from those that a partial record run of the same layout had written
at dc97fc4:

::

    PASS  crossings    7 of 7 items passed, 361 s
    PASS  frozen       4 of 4 items passed, 706 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  gatesim      24 of 24 items passed, 1134 s
    PASS  lvs          11 of 11 items passed, 1833 s
    PASS  drc          3 of 3 items passed, 3178 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_burst_mbaud=80.02 synth_cells=60445 cell_area_um2=8.4319e+05 power_mw=94.915 period_ns=11.904
    setup_slack_ns=0.39366 hold_slack_ns=0.057628
    SIGNOFF PASS alyssum_sync_84: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.3 and the grade
-------------------------

Release 1.3 at 12.5 ns from the release run of 9d81ffc (runs/release.rst, Release 1.4); the grade at 11.904 ns from
the release run of its commit (same record). Setup and hold are sign-off's; insertion delay, skew and hold buffers
are ``make clocks``'; overflow is the global route's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, 80 MHz
     - 84 MHz grade
   * - setup, func ss / tt / ff (ns)
     - 0.427 / 3.967 / 4.422
     - 0.394 / 3.523 / 3.933
   * - setup, shift ss / tt / ff (ns)
     - 13.240 / 15.791 / 16.854
     - 15.033 / 16.756 / 17.473
   * - hold, func ss / tt / ff (ns)
     - 0.261 / 0.101 / 0.032
     - 0.268 / 0.124 / 0.058
   * - hold, shift ss / tt / ff (ns)
     - 0.354 / 0.183 / 0.095
     - 0.416 / 0.200 / 0.093
   * - clk_smp insertion, skew at ss / tt / ff (ns)
     - 3.166, 0.348 / 1.753, 0.192 / 1.175, 0.138
     - 3.089, 0.305 / 1.710, 0.172 / 1.146, 0.122
   * - clk_fec insertion, skew at ss / tt / ff (ns)
     - 1.210, 0.102 / 0.672, 0.061 / 0.455, 0.047
     - 1.195, 0.098 / 0.674, 0.064 / 0.461, 0.048
   * - clk_ahb insertion, skew at ss / tt / ff (ns)
     - 1.167, 0.101 / 0.642, 0.057 / 0.432, 0.040
     - 1.234, 0.132 / 0.690, 0.074 / 0.468, 0.047
   * - hold buffers
     - 469 cells, 3,363 um2, 0.39%
     - 258 cells, 1,949 um2, 0.23%
   * - synthesized cells; placed cells
     - 58,529 (release 1.2's layout) with 191 added and 98 removed; 71,188
     - 60,445; 71,286
   * - standard-cell area
     - 857,713 um2
     - 843,189 um2
   * - static IR drop, worst rail
     - 0.072% (1.29 mV) on VPWR
     - 0.095% (1.70 mV) on VPWR, at the clk_smp trunk inverter
   * - power on the workload, of it SRAMs and clock
     - 92.5 mW, 45.4 mW, 14.2 mW
     - 94.9 mW, 47.5 mW, 13.7 mW
   * - global-route overflow, at global route and after its repairs (tracks)
     - 9 and 6
     - 6 and 6
   * - layout run time, clock tree to fill (stages after detailed placement)
     - 225 s (release 1.2's stages in the base grade's release run); the ECO stage 48 s
     - 393 s in the grade's release run, beside the grade's sign-off record run
   * - sign-off run time
     - DRC, the longest check, 3,182 s in the ECO configuration's release run
     - 53 min 21 s for the record run, its DRC 3,178 s

Not checked
-----------

Paths through the SRAMs rest on their typical-only views in both columns and are estimates. The power figures are
sign-off's on each grade's own workload run, at its own clk_smp period.

Worst paths
===========

``make worst-paths`` lists the ten worst setup endpoints at ss in the functional mode and the ten worst hold
endpoints at ff in both modes on the record run of c1f3f64 (runs/signoff_record3.rst), one path to each endpoint,
in one session for each mode and corner with that corner's extracted parasitics. For each path it gives the cells
and the logic cells on it, the wire length (the Manhattan distance between successive pins), the clock latency at
launch and capture, the units and macros it passes, and a limiter: for setup the largest of logic delay, wire and
buffer delay, SRAM clock-to-output and skew; for hold an SRAM or port start, skew where it exceeds the hold time and
uncertainty, else logic. Its worst figures match the flow's slack report, which times each corner in a session of
its own (0.272, 0.029 and 0.102 ns). The records of earlier layouts are in the history of this file.

Setup, func, ss
---------------

::

    #   slack  cells  logic  wire_um  launch  capture  limiter  startpoint -> endpoint
    1   0.272  29     25     378      3.292   2.965    logic    u_tracker.u_carrier.sine_value[1] -> u_tracker.u_carrier.deriv_i_sin[18]
    2   0.353  14     9      810      3.323   2.977    logic    u_corr_mf.taps[91] -> u_corr_mf.group_sum[1][0][2][7]
    3   0.362  17     9      938      3.321   2.991    logic    u_corr_mf.taps[82] -> u_corr_mf.group_sum[0][0][2][7]
    4   0.380  14     9      602      3.468   2.969    logic    u_corr_mf.taps[64] -> u_corr_mf.group_sum[1][2][2][7]
    5   0.394  15     9      570      3.352   2.970    logic    u_corr_mf.taps[119] -> u_corr_mf.group_sum[1][0][3][7]
    6   0.410  15     9      520      3.352   2.961    logic    u_corr_mf.taps[119] -> u_corr_mf.group_sum[0][0][3][7]
    7   0.415  14     9      588      3.468   2.969    logic    u_corr_mf.taps[64] -> u_corr_mf.group_sum[1][1][2][7]
    8   0.423  17     9      831      3.322   2.989    logic    u_corr_mf.taps[84] -> u_corr_mf.group_sum[0][3][2][7]
    9   0.431  16     9      787      3.325   3.006    logic    u_corr_mf.taps[99] -> u_corr_mf.group_sum[1][3][3][4]
    10  0.434  15     9      472      3.372   3.026    logic    u_corr_mf.taps[52] -> u_corr_mf.group_sum[0][3][1][7]

Every one of the ten is limited by logic depth and stays inside one unit: the carrier loop's derotator products and
the correlator's group sums from the tap-sign registers. The longest wire, 938 um, is on a correlator path from a
tap-sign register to a group sum of the I half; the tap signs fan out to both halves of the filter, and the path
stays inside the correlator's area. No path crosses the band between units or passes an SRAM, so none points at the
floorplan. The sign-off command's own worst setup figure is 0.427 ns; it counts the port budgets from the mean clock
arrival.

The late launch latency is 0.32 to 0.50 ns above the early capture latency on all ten. An earlier version of this
record read that difference as skew. Most of it is the on-chip variation of the constraints (cell and net delays
times 1.05 late and 0.95 early) on the clock branches that launch and capture do not share: the timer removes the
shared part's share as pessimism, and the rest stays. The report now splits each path into the launch cell's
clock-to-output, logic and wire without derate, the late derate of the data path, the clock derate on the unshared
branches, the true skew (nominal launch less nominal capture latency) and the setup time; with the slack they add
up to the period less the uncertainty, 12.125 ns. The split below is of ``make worst-paths`` on release 1.2's
layout as rebuilt at f355fd5, byte for byte the routed DEF of release 1.3's release run; its slacks are those of the
list above:

::

    #   slack  start  logic  wire   data_derate  clock_derate  skew   setup  total   endpoint
    1   0.272  0.733  9.192  0.853  0.539        0.073         0.014  0.444  12.120  u_tracker.u_carrier.deriv_i_sin[18]
    2   0.353  0.905  8.701  0.934  0.527        0.218         0.031  0.461  12.129  u_corr_mf.group_sum[1][0][2][7]
    3   0.362  0.761  8.558  1.232  0.528        0.192         0.014  0.474  12.121  u_corr_mf.group_sum[0][0][2][7]
    4   0.380  0.851  8.608  0.905  0.518        0.224         0.178  0.461  12.124  u_corr_mf.group_sum[1][2][2][7]
    5   0.394  0.902  8.618  0.992  0.526        0.169         0.066  0.462  12.129  u_corr_mf.group_sum[1][0][3][7]
    6   0.410  0.902  8.618  0.954  0.524        0.168         0.076  0.475  12.127  u_corr_mf.group_sum[0][0][3][7]
    7   0.415  0.851  8.597  0.887  0.517        0.224         0.178  0.461  12.129  u_corr_mf.group_sum[1][1][2][7]
    8   0.423  0.732  8.545  1.254  0.527        0.168         0.017  0.463  12.130  u_corr_mf.group_sum[0][3][2][7]
    9   0.431  0.696  8.556  1.276  0.526        0.169         0.002  0.470  12.128  u_corr_mf.group_sum[1][3][3][4]
    10  0.434  0.765  8.562  1.148  0.524        0.196         0.026  0.469  12.123  u_corr_mf.group_sum[0][3][1][7]

The clock derate is 0.07 ns on the derotator path, whose registers share most of their branch, and 0.17 to 0.22 ns
on the correlator paths, whose tap-sign registers and group sums lie up to 940 um apart. The true skew is 0.002 to
0.178 ns, and above 0.08 ns only on paths 4 and 7. A perfectly balanced tree would therefore give back at most
0.18 ns, on those two paths, and nothing on the derotator path, which stays limited by its 9.2 ns of logic. The data
derate, 0.52 to 0.54 ns a path, is the largest share that no clock change reaches.

Hold, func, ff
--------------

::

    #   slack  cells  logic  wire_um  launch  capture  limiter  startpoint -> endpoint
    1   0.029  1      0      564      1.116   1.222    port     desc_data[21] -> u_burst_sched.port_data[21]
    2   0.067  2      1      44       0.413   0.458    port     ahb_hwdata[26] -> u_ahb_regs.u_bus_side.held_write_data[26]
    3   0.067  2      1      45       0.413   0.458    port     ahb_hwdata[31] -> u_ahb_regs.u_bus_side.held_write_data[31]
    4   0.072  2      1      51       0.413   0.458    port     ahb_hwdata[27] -> u_ahb_regs.u_bus_side.held_write_data[27]
    5   0.073  2      1      51       0.413   0.457    port     ahb_hwdata[5] -> u_ahb_regs.u_bus_side.held_write_data[5]
    6   0.073  2      1      48       0.413   0.458    port     ahb_hwdata[28] -> u_ahb_regs.u_bus_side.held_write_data[28]
    7   0.074  2      1      49       0.413   0.457    port     ahb_hwdata[18] -> u_ahb_regs.u_bus_side.held_write_data[18]
    8   0.075  2      1      51       0.413   0.457    port     ahb_hwdata[19] -> u_ahb_regs.u_bus_side.held_write_data[19]
    9   0.076  2      1      55       0.413   0.457    port     ahb_hwdata[16] -> u_ahb_regs.u_bus_side.held_write_data[16]
    10  0.076  2      1      50       0.413   0.457    port     ahb_hwdata[30] -> u_ahb_regs.u_bus_side.held_write_data[30]

All ten start at inputs. The descriptor input registers of the burst scheduler stand in the band 520 to 730 um
below their pins, which sit over the channel between the drift table and FIFO hi, as they did on the layout of
78043dd; the first path crosses that channel on one wire, which adds delay and does not limit hold. The AHB write
data reach their registers through one buffer. The sign-off command reads 0.038 ns.

Hold, shift, ff
---------------

::

    #   slack  cells  logic  wire_um  launch  capture  limiter  startpoint -> endpoint
    1   0.102  0      0      14       2.178   2.451    skew     u_burst_sched.g_result[0].request[0] -> u_burst_sched.g_result[2].request[23]/SCD
    2   0.108  0      0      12       2.195   2.440    skew     u_smp_input.decim_q[14] -> u_corr_mf.history_q[1030]
    3   0.108  0      0      8        2.189   2.440    skew     u_corr_peak.energy_index[7] -> u_corr_peak.step_index[7]
    4   0.109  0      0      14       2.190   2.438    skew     u_corr_peak.energy_index[5] -> u_corr_peak.step_index[5]
    5   0.111  0      0      9        2.190   2.438    skew     u_corr_peak.energy_index[4] -> u_corr_peak.step_index[4]
    6   0.111  0      0      9        2.187   2.438    skew     u_corr_mf.compress_index[5] -> u_smp_input.decim_index[7]/SCD
    7   0.111  0      0      19       2.175   2.451    skew     u_burst_sched.g_result[1].request[8] -> u_burst_sched.g_result[2].request[12]/SCD
    8   0.114  0      0      17       2.187   2.442    skew     u_corr_peak.energy_index[10] -> u_corr_peak.step_index[10]
    9   0.115  0      0      3        2.206   2.472    skew     u_corr_peak.u_delay.g_entry[4].data[32] -> u_corr_peak.u_delay.g_entry[9].data[32]/SCD
    10  0.115  0      0      14       2.194   2.440    skew     u_smp_input.decim_q[22] -> u_corr_mf.history_q[1038]

All ten are logic-free hops of the scan chains or of the shift registers, with the capture clock 0.25 to 0.28 ns
later than the launch one; runs/shift_hops.rst treats them. They meet hold with 0.102 ns or more.

Not checked
-----------

The lists were not compared path by path with the sign-off command's own reports, only their worst figures. Paths
through the SRAMs rest on their typical views and are estimates; none appears in these lists.

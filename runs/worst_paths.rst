Worst paths
===========

``make worst-paths`` lists the ten worst setup endpoints at ss in the functional mode and the ten worst hold
endpoints at ff in both modes on the record run of 78043dd (runs/signoff_record2.rst), one path to each endpoint,
in one session for each mode and corner with that corner's extracted parasitics. For each path it gives the cells
and the logic cells on it, the wire length (the Manhattan distance between successive pins), the clock latency at
launch and capture, the units and macros it passes, and a limiter: for setup the largest of logic delay, wire and
buffer delay, SRAM clock-to-output and skew; for hold an SRAM or port start, skew where it exceeds the hold time and
uncertainty, else logic. Its worst figures match the flow's slack report, which now also times each corner in a
session of its own (0.328, 0.054 and 0.099 ns). The record of ec64240's paths is in the history of this file.

Setup, func, ss
---------------

::

    #   slack  cells  logic  wire_um  launch  capture  limiter  startpoint -> endpoint
    1   0.328  27     24     328      3.397   3.065    logic    u_tracker.u_carrier.sine_value[2] -> u_tracker.u_carrier.symbol_q_sin[21]
    2   0.359  12     10     393      3.522   3.090    logic    u_corr_mf.taps[110] -> u_corr_mf.group_sum[1][0][3][8]
    3   0.372  17     9      944      3.504   3.054    logic    u_corr_mf.taps[84] -> u_corr_mf.group_sum[0][2][2][7]
    4   0.373  17     9      1026     3.504   3.099    logic    u_corr_mf.taps[84] -> u_corr_mf.group_sum[0][0][2][7]
    5   0.374  13     9      527      3.417   3.150    logic    u_corr_mf.taps[18] -> u_corr_mf.group_sum[0][3][0][4]
    6   0.377  12     10     419      3.522   3.090    logic    u_corr_mf.taps[110] -> u_corr_mf.group_sum[1][0][3][9]
    7   0.379  13     9      368      3.416   3.064    logic    u_corr_mf.taps[20] -> u_corr_mf.group_sum[1][1][0][5]
    8   0.380  17     9      972      3.504   3.055    logic    u_corr_mf.taps[86] -> u_corr_mf.group_sum[0][1][2][7]
    9   0.384  24     19     232      3.398   3.060    logic    u_tracker.u_carrier.cosine[2] -> u_tracker.u_carrier.deriv_q_cos[19]
    10  0.387  14     9      788      3.501   3.104    logic    u_corr_mf.taps[98] -> u_corr_mf.group_sum[0][2][3][7]

Every one of the ten is limited by logic depth and stays inside one unit: the carrier loop's derotator products and
the correlator's group sums from the tap-sign registers. The longest wire, 1,026 um, is on a correlator path from
a tap-sign register to a group sum of the I half; the tap signs fan out to both halves of the filter, and the path
stays inside the correlator's area. No path crosses the band between units or passes an SRAM, so none points at the
floorplan. The capture latency is 0.27 to 0.45 ns below the launch latency on all ten, which costs them that much.
The sign-off command's own worst setup figure is 0.444 ns; it counts the port budgets from the mean clock arrival.

Hold, func, ff
--------------

::

    #   slack  cells  logic  wire_um  launch  capture  limiter  startpoint -> endpoint
    1   0.054  1      0      93       1.150   1.251    port     smp_data[1] -> u_smp_input.sample_data[1]
    2   0.055  1      0      90       1.150   1.247    port     smp_data[16] -> u_smp_input.sample_data[16]
    3   0.060  1      0      65       1.150   1.247    port     smp_data[51] -> u_smp_input.sample_data[51]
    4   0.061  1      0      60       1.150   1.251    port     smp_data[14] -> u_smp_input.sample_data[14]
    5   0.063  1      0      85       1.150   1.247    port     smp_data[33] -> u_smp_input.sample_data[33]
    6   0.063  1      0      62       1.150   1.247    port     smp_data[32] -> u_smp_input.sample_data[32]
    7   0.065  1      0      65       1.150   1.247    port     smp_data[49] -> u_smp_input.sample_data[49]
    8   0.067  1      0      64       1.150   1.251    port     smp_data[3] -> u_smp_input.sample_data[3]
    9   0.068  1      0      69       1.150   1.248    port     smp_data[37] -> u_smp_input.sample_data[37]
    10  0.068  1      0      56       1.150   1.247    port     smp_data[50] -> u_smp_input.sample_data[50]

All ten start at the sample inputs, whose minimum input delay is 0 ns against the mean clock arrival, and reach the
input registers beside the west pins through one buffer. The sign-off command reads the same 0.054 ns.

Hold, shift, ff
---------------

::

    #   slack  cells  logic  wire_um  launch  capture  limiter  startpoint -> endpoint
    1   0.099  0      0      4        2.283   2.574    skew     u_burst_sched.g_result[3].request[31] -> u_burst_sched.g_result[2].request[31]/SCD
    2   0.099  0      0      3        2.281   2.573    skew     u_burst_sched.g_result[3].request[66] -> u_burst_sched.g_result[2].request[65]/SCD
    3   0.104  0      0      3        2.285   2.574    skew     u_burst_sched.g_result[3].request[20] -> u_burst_sched.g_result[2].request[20]/SCD
    4   0.105  0      0      12       2.275   2.572    skew     u_corr_peak.u_delay.g_entry[13].data[38] -> u_corr_peak.u_delay.g_entry[5].data[38]/SCD
    5   0.105  0      0      10       2.271   2.551    skew     u_corr_peak.u_delay.g_entry[7].data[42] -> u_corr_peak.u_delay.g_entry[14].data[42]/SCD
    6   0.106  0      0      6        2.286   2.574    skew     u_burst_sched.g_result[3].request[27] -> u_burst_sched.g_result[2].request[27]/SCD
    7   0.106  0      0      11       2.286   2.574    skew     u_burst_sched.g_result[3].request[18] -> u_burst_sched.g_result[2].request[18]/SCD
    8   0.106  0      0      19       2.279   2.557    skew     u_corr_peak.u_delay.g_entry[11].data[9] -> u_corr_peak.u_delay.g_entry[7].data[9]/SCD
    9   0.107  0      0      7        2.278   2.556    skew     u_burst_sched.g_result[3].request[60] -> u_tracker.u_ctrl.closing_terminal[4]/SCD
    10  0.108  0      0      3        2.286   2.572    skew     u_burst_sched.g_result[3].request[19] -> u_burst_sched.g_result[2].request[29]/SCD

All ten are logic-free hops of the scan chains, with the capture clock 0.28 to 0.30 ns later than the launch one;
runs/shift_hops.rst treats them. They meet hold with 0.099 ns or more.

Not checked
-----------

The lists were not compared path by path with the sign-off command's own reports, only their worst figures. Paths
through the SRAMs rest on their typical views and are estimates; none appears in these lists.

Worst paths
===========

``make worst-paths`` lists the ten worst setup endpoints at ss in the functional mode and the ten worst hold
endpoints at ff in both modes on the record run of ec64240 (runs/signoff_record.rst), one path to each endpoint,
in one session for each mode and corner with that corner's extracted parasitics. For each path it gives the cells
and the logic cells on it, the wire length (the Manhattan distance between successive pins), the clock latency at
launch and capture, the units and macros it passes, and a limiter: for setup the largest of logic delay, wire and
buffer delay, SRAM clock-to-output and skew; for hold an SRAM or port start, skew where it exceeds the hold time and
uncertainty, else logic. Its worst figures match the flow's slack report to 1 ps (0.146, 0.069 and 0.098 ns).

Setup, func, ss
---------------

::

    #   slack  cells  logic  wire_um  launch  capture  limiter  startpoint -> endpoint
    1   0.146  21     16     381      3.283   2.905    logic    u_corr_peak.align_delayed[16] -> square_delayed[1][15]
    2   0.212  23     20     390      3.175   2.871    logic    u_tracker.u_resamp.tap_q[1][2] -> deriv_centre_q[0][16]
    3   0.213  19     16     335      3.283   2.908    logic    u_corr_peak.align_delayed[48] -> square_delayed[3][15]
    4   0.215  13     9      710      3.130   2.900    logic    u_corr_mf.taps[99] -> group_sum[0][2][3][8]
    5   0.217  27     22     354      3.185   2.805    logic    u_tracker.u_carrier.cosine[2] -> deriv_q_cos[18]
    6   0.220  28     23     626      3.167   2.805    logic    u_tracker.u_resamp.deriv_i[1] -> u_carrier.deriv_i_sin[18]
    7   0.227  15     9      545      3.131   2.935    logic    u_corr_mf.taps[108] -> group_sum[0][3][3][5]
    8   0.231  28     23     380      3.185   2.805    logic    u_tracker.u_carrier.cosine[2] -> deriv_q_cos[19]
    9   0.240  14     9      676      3.159   2.935    logic    u_corr_mf.taps[119] -> group_sum[0][2][3][5]
    10  0.243  20     15     379      3.283   2.905    logic    u_corr_peak.align_delayed[16] -> square_delayed[1][14]

Every one of the ten is limited by logic depth and stays inside one unit or two neighbouring ones: the peak
detector's squaring stage, the resampler's derivative filter, the carrier loop's derotator products and the
correlator's group sums. The longest wire is 710 um, on a correlator path from the tap registers to a first-half
group sum, well inside the correlator's region. No path crosses the band or passes an SRAM, so none points at the
floorplan. The capture latency is 0.2 to 0.4 ns below the launch latency on all ten, which costs them that much.
The sign-off command's own worst setup path (0.307 ns, ``u_corr_mf.taps[40]`` to ``group_sum[0][1][1][8]``) is of
the same kind; its slack is higher because it counts the port budgets from the mean clock arrival.

Hold, func, ff
--------------

::

    #   slack  cells  logic  wire_um  launch  capture  limiter  startpoint -> endpoint
    1   0.069  1      1      23       0.303   0.335    logic    u_rst_ahb_sync.stage2 -> u_ahb_regs.u_bus_side.request/RESET_B
    2   0.070  1      1      39       0.303   0.335    logic    u_rst_ahb_sync.stage2 -> u_ahb_regs.u_bus_side.settled/RESET_B
    3   0.086  2      1      53       0.302   0.335    port     ahb_hwdata[6] -> held_write_data[6]
    4   0.086  2      1      57       0.302   0.336    port     ahb_haddr[2] -> phase_address[0]
    5   0.087  2      1      51       0.302   0.336    port     ahb_haddr[7] -> phase_address[5]
    6   0.088  2      1      59       0.302   0.336    port     ahb_haddr[6] -> phase_address[4]
    7   0.088  2      1      58       0.302   0.338    port     ahb_hwdata[29] -> held_write_data[29]
    8   0.088  2      1      59       0.302   0.335    port     ahb_hwdata[13] -> held_write_data[13]
    9   0.090  2      1      66       0.302   0.338    port     ahb_hwdata[11] -> held_write_data[11]
    10  0.092  2      1      60       0.302   0.335    port     ahb_hwdata[16] -> held_write_data[16]

The two thinnest are removal checks from the AHB reset synchronizer into the bus side, one cell each. The others
start at the AHB inputs, whose minimum input delay is 0 ns against the mean clock arrival, and reach the bus-side
registers beside the north pins through one buffer.

Hold, shift, ff
---------------

::

    #   slack  cells  logic  wire_um  launch  capture  limiter  startpoint -> endpoint
    1   0.098  0      0      13       1.875   2.131    skew     u_corr_peak.u_delay.g_entry[13].data[28] -> g_entry[0].data[28]/SCD
    2   0.102  0      0      18       1.845   2.121    skew     u_burst_sched.g_result[1].request[32] -> u_taps.two_past[18]/SCD
    3   0.102  0      0      5        1.856   2.109    skew     u_corr_peak.u_delay.g_entry[16].data[40] -> g_entry[20].data[47]/SCD
    4   0.102  0      0      6        1.871   2.114    skew     u_burst_sched.u_taps.taps[2] -> u_corr_mf.taps[2]/D
    5   0.103  0      0      19       1.871   2.115    skew     u_burst_sched.u_taps.taps[0] -> u_corr_mf.taps[0]/D
    6   0.105  0      0      6        1.879   2.127    skew     u_corr_peak.u_delay.g_entry[13].data[50] -> g_entry[12].data[8]/SCD
    7   0.105  0      0      13       1.878   2.132    skew     u_corr_peak.u_delay.g_entry[13].data[57] -> g_entry[12].data[52]/SCD
    8   0.106  0      0      14       1.877   2.130    skew     u_corr_peak.u_delay.g_entry[13].data[5] -> g_entry[0].data[36]/SCD
    9   0.106  0      0      16       1.874   2.130    skew     u_corr_peak.u_delay.g_entry[21].data[49] -> g_entry[17].data[49]/SCD
    10  0.106  0      0      11       1.877   2.130    skew     u_corr_peak.u_delay.g_entry[13].data[36] -> g_entry[12].data[54]/SCD

All ten are logic-free hops of the scan chains or of the tap shift register, with the capture clock 0.24 to 0.28 ns
later than the launch one; runs/shift_hops.rst treats them. They meet hold with 0.098 ns or more.

Not checked
-----------

The lists were not compared path by path with the sign-off command's own reports, only their worst figures. Paths
through the SRAMs rest on their typical views and are estimates; none appears in these lists.

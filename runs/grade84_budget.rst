84 MHz grade: setup budget
==========================

At 11.904 ns every clk_smp path loses 0.596 ns of period and gains 0.018 ns of uncertainty. Timed at that period
with the flow's final timing script on the extracted parasitics (constraints with ``CLK_SMP_PERIOD=11.904``),
release 1.3's routed layout reads -0.306 ns at func ss, against 0.272 ns at 12.5 ns. The ten worst paths are those
of runs/worst_paths.rst, 0.578 ns worse each; split as that record splits them:

::

    #   slack   start  logic  wire   data_derate  clock_derate  skew   setup  endpoint
    1   -0.306  0.732  9.191  0.854  0.539        0.073         0.015  0.444  u_tracker.u_carrier.deriv_i_sin[18]
    2   -0.226  0.905  8.701  0.934  0.527        0.218         0.031  0.461  u_corr_mf.group_sum[1][0][2][7]
    3   -0.216  0.761  8.558  1.232  0.528        0.192         0.014  0.474  u_corr_mf.group_sum[0][0][2][7]
    4   -0.199  0.851  8.608  0.905  0.518        0.224         0.178  0.461  u_corr_mf.group_sum[1][2][2][7]
    5   -0.184  0.902  8.618  0.992  0.526        0.169         0.066  0.462  u_corr_mf.group_sum[1][0][3][7]
    10  -0.144  0.765  8.562  1.148  0.524        0.196         0.026  0.469  u_corr_mf.group_sum[0][3][1][7]

The clock derate on unshared branches is 0.07 to 0.22 ns and the true skew 0.002 to 0.178 ns. Perfect balancing
would leave the derotator path at -0.32 ns (its skew is 0.015 ns) and the correlator paths at -0.05 to -0.21 ns,
so the plan's three means were held against each path of the grade's own synthesis and layout.

Synthesis
---------

Synthesis at 11.904 ns (``make grade84-synth``, commit 66d6390) gives 60,451 cells, 11,462 of them registers, with
1,916 more cells than release 1.2's synthesis at 12.5 ns. Its estimate of the layout puts the latest path on the
derotator, from ``u_tracker.u_carrier.sine_value[1]`` to ``symbol_i_sin[21]``, 1.05 ns short; that estimate
counted 1.59 ns short at 12.5 ns on release 1.2's sources and ended at +0.272 ns in the routed layout, so it was
taken as a ranking of paths, not as a figure. The derotator's products were rebuilt for the shorter period: on the
routed layout below their worst path has 21 logic cells and 7.90 ns of logic, against 25 and 9.19 ns in release 1.3.

First placement
---------------

The first layout (``make grade84-final`` on the scripts of 09735b0, before the floorplan settings of 66d6390) sized
its core from the cells: a die of 2,261.36 x 1,468.80 um, which does not fit release 1.3's slot of 2,265.50 x
1,455.20 um, with the signal pins in another order. It routed with 0.137 ns of setup slack at func ss by the flow's
report. It decided the two floorplan settings of the grade: ``CORE_SIZE`` keeps release 1.3's core (2,204.78 x
1,389.92 um), so the macros and supply stripes fall where they were, and ``PIN_SOURCE_DEF`` copies the 244 signal
pins from release 1.2's floorplan DEF, which the ECO kept. Utilization of the core less the macros rises from 46.0%
to 46.6%.

At detailed placement in the slot (scripts of 66d6390, ideal clocks, wires estimated from the placement), clk_smp has
0.299 ns of slack, and the ten worst paths are all correlator group sums:

::

    #   slack  start  logic  wire   data_derate  clock_derate  skew   setup  wire_um  endpoint
    1   0.299  0.718  8.543  0.977  0.512        0.000         0.000  0.498  896      u_corr_mf.group_sum[0][0][2][2]
    2   0.364  0.734  8.670  0.767  0.509        0.000         0.000  0.501  410      u_corr_mf.group_sum[1][2][0][3]
    3   0.388  0.667  8.362  1.123  0.508        0.000         0.000  0.497  516      u_corr_mf.group_sum[1][3][1][9]
    4   0.393  0.712  8.063  1.377  0.508        0.000         0.000  0.498  446      u_corr_mf.group_sum[1][2][1][5]
    5   0.396  0.718  8.448  0.977  0.507        0.000         0.000  0.498  903      u_corr_mf.group_sum[0][0][2][3]

First route
-----------

The same run ended detailed routing with no violations by the router's count. The flow's slack report at func ss is 0.111 ns; the sign-off command's
timing groups (``signoff run signoff/alyssum_sync_84.toml --only timing,frozen``) read 0.288 ns of setup and
0.055 ns of hold, with the frozen ports, pins, pin order and outline of release 1.3 passing. clk_smp's insertion
delay is 3.258 ns at ss (3.166 ns in release 1.3) with 0.273 ns of skew. The ten worst setup paths
(``make grade84-paths``):

::

    #   slack  start  logic  wire   data_derate  clock_derate  skew    setup  wire_um  endpoint
    1   0.111  0.819  7.896  1.669  0.519        0.078         0.016   0.441  378      u_tracker.u_carrier.deriv_i_sin[19]
    2   0.117  0.819  7.966  1.590  0.519        0.078         0.022   0.437  376      u_tracker.u_carrier.deriv_q_sin[19]
    3   0.139  0.819  7.937  1.590  0.517        0.078         0.022   0.446  369      u_tracker.u_carrier.deriv_q_sin[18]
    4   0.161  0.819  7.839  1.669  0.516        0.078         0.016   0.445  362      u_tracker.u_carrier.deriv_i_sin[18]
    5   0.166  0.849  8.545  0.820  0.511        0.209         -0.017  0.466  339      u_corr_mf.group_sum[1][2][1][5]
    6   0.173  0.834  8.851  0.631  0.516        0.122         -0.023  0.445  333      u_tracker.u_carrier.symbol_q_cos[21]
    7   0.177  0.759  9.299  0.269  0.516        0.076         0.017   0.433  139      u_tracker.u_resamp.interp_outer_i[1][12]
    8   0.181  0.720  8.299  1.172  0.510        0.211         -0.024  0.474  815      u_corr_mf.group_sum[1][0][2][3]
    9   0.183  0.734  6.214  3.300  0.512        0.183         -0.029  0.448  1086     u_corr_peak.align_delayed[18]
    10  0.185  0.758  7.946  1.302  0.500        0.188         -0.023  0.690  464      u_tracker.u_timing.step[27]

Each row adds up to 11.547 ns, the period less the uncertainty, within 3 ps of rounding.

The three means
---------------

Each was judged on these paths before a second run:

- A shorter clk_smp tree. The clock derate on the ten worst paths is 0.08 ns on the derotator paths, whose
  registers share most of their branch, and 0.12 to 0.21 ns elsewhere, and the true skew is under 0.03 ns. Halving
  the unshared insertion would give back at most 0.04 ns on the worst path and 0.1 ns on the correlator paths, and
  would move hold at ff on the logic-free hops, which have 0.085 ns. No run was made for it.
- Shorter correlator wires. The correlator paths now carry 0.6 to 1.2 ns of wire (340 to 815 um) and meet with
  0.17 ns or more. Placing the two filter halves together would reopen the routing of the middle band, which
  runs/global_route.rst records as the place of the remaining overflow, and copying the tap-sign registers is an
  RTL change, which the grade makes only where no layout meets without it. Neither was made.
- Delay-driven synthesis and sizing of the derotator. Synthesis at the grade's period restructured the products
  (1.29 ns less logic on the worst path, for 0.82 ns more wire), and the flow's repair sized them, so the derotator
  path went from -0.306 ns to +0.111 ns by the flow's report.

The first route met every setup and hold target of the grade, so no second attempt on timing was made. Its whole
sign-off then failed on the scan stitch, whose fix moved one flop between chains and gave the released layout a
placement of its own, with 0.206 ns of setup by the flow and 0.394 ns by sign-off (runs/grade84.rst). The first
route's global route left 5 tracks of overflow on 4 gcell edges, 5 after the repairs, and the released layout's 6
and 6 (release 1.3: 9 at global route, 6 after the repairs), each edge with free physical tracks, and detailed
routing cleared them; the plan's rule of no overflow before detailed routing stays unmet here as in release 1.3.

Not done
--------

No second layout was run to measure the means above; their figures are estimates from the split. The placement
table times ideal clocks, so its derate and skew are zero by construction.

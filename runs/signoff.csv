name,figure,value
alyssum_sync,bench_burst_mbaud,76.19
alyssum_sync,cell_area_um2,857287
alyssum_sync,core_area_um2,3.06447e+06
alyssum_sync,die_area_um2,3.29676e+06
alyssum_sync,excepted_endpoints,2702
alyssum_sync,exceptions,20
alyssum_sync,hold_slack_ns,0.037728
alyssum_sync,max_delays_ns,64.404
alyssum_sync,period_ns,12.5
alyssum_sync,power_mw,92.5192
alyssum_sync,setup_slack_ns,0.427021
alyssum_sync,synth_cells,58529
alyssum_sync,timed_endpoints,49242
alyssum_sync,wire_length_um,3.61133e+06
alyssum_sync-eco,bench_burst_mbaud,76.19
alyssum_sync-eco,cell_area_um2,857713
alyssum_sync-eco,core_area_um2,3.06447e+06
alyssum_sync-eco,die_area_um2,3.29676e+06
alyssum_sync-eco,excepted_endpoints,2702
alyssum_sync-eco,exceptions,20
alyssum_sync-eco,hold_slack_ns,0.032483
alyssum_sync-eco,max_delays_ns,64.404
alyssum_sync-eco,period_ns,12.5
alyssum_sync-eco,power_mw,92.5287
alyssum_sync-eco,setup_slack_ns,0.427021
alyssum_sync-eco,synth_cells,54804
alyssum_sync-eco,timed_endpoints,49242
alyssum_sync-eco,wire_length_um,3.61831e+06
alyssum_sync_84,bench_burst_mbaud,80.02
alyssum_sync_84,cell_area_um2,843189
alyssum_sync_84,core_area_um2,3.06447e+06
alyssum_sync_84,die_area_um2,3.29676e+06
alyssum_sync_84,excepted_endpoints,2716
alyssum_sync_84,exceptions,20
alyssum_sync_84,hold_slack_ns,0.057628
alyssum_sync_84,max_delays_ns,51.904
alyssum_sync_84,period_ns,11.904
alyssum_sync_84,power_mw,94.9149
alyssum_sync_84,setup_slack_ns,0.393656
alyssum_sync_84,synth_cells,60445
alyssum_sync_84,timed_endpoints,49249
alyssum_sync_84,wire_length_um,3.49604e+06
alyssum_sync_compact,bench_burst_mbaud,76.19
alyssum_sync_compact,cell_area_um2,853271
alyssum_sync_compact,core_area_um2,2.77887e+06
alyssum_sync_compact,die_area_um2,2.99954e+06
alyssum_sync_compact,excepted_endpoints,2708
alyssum_sync_compact,exceptions,20
alyssum_sync_compact,hold_slack_ns,0.046525
alyssum_sync_compact,max_delays_ns,64.404
alyssum_sync_compact,period_ns,12.5
alyssum_sync_compact,power_mw,91.3374
alyssum_sync_compact,setup_slack_ns,0.445668
alyssum_sync_compact,synth_cells,54804
alyssum_sync_compact,timed_endpoints,49247
alyssum_sync_compact,wire_length_um,3.22102e+06
alyssum_sync_compact_eco,bench_burst_mbaud,76.19
alyssum_sync_compact_eco,cell_area_um2,853271
alyssum_sync_compact_eco,core_area_um2,2.77887e+06
alyssum_sync_compact_eco,die_area_um2,2.99954e+06
alyssum_sync_compact_eco,excepted_endpoints,2708
alyssum_sync_compact_eco,exceptions,20
alyssum_sync_compact_eco,hold_slack_ns,0.039513
alyssum_sync_compact_eco,max_delays_ns,64.404
alyssum_sync_compact_eco,period_ns,12.5
alyssum_sync_compact_eco,power_mw,91.4797
alyssum_sync_compact_eco,setup_slack_ns,-2.39992
alyssum_sync_compact_eco,synth_cells,55044
alyssum_sync_compact_eco,timed_endpoints,49279
alyssum_sync_compact_eco,wire_length_um,3.29295e+06
alyssum_sync_compact_peak,bench_burst_mbaud,76.19
alyssum_sync_compact_peak,cell_area_um2,839291
alyssum_sync_compact_peak,core_area_um2,2.77887e+06
alyssum_sync_compact_peak,die_area_um2,2.99954e+06
alyssum_sync_compact_peak,excepted_endpoints,2736
alyssum_sync_compact_peak,exceptions,20
alyssum_sync_compact_peak,hold_slack_ns,0.067378
alyssum_sync_compact_peak,max_delays_ns,64.404
alyssum_sync_compact_peak,period_ns,12.5
alyssum_sync_compact_peak,power_mw,91.2113
alyssum_sync_compact_peak,setup_slack_ns,0.236095
alyssum_sync_compact_peak,synth_cells,59269
alyssum_sync_compact_peak,timed_endpoints,49457
alyssum_sync_compact_peak,wire_length_um,3.41242e+06

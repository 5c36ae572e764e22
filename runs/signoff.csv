name,figure,value
illite_gpm,bench_cycles_per_cu32,32
illite_gpm,bench_cycles_per_cu8,8
illite_gpm,bench_lanes,16
illite_gpm,cell_area_um2,16271.1
illite_gpm,core_area_um2,67649.3
illite_gpm,die_area_um2,70043.7
illite_gpm,excepted_endpoints,38092
illite_gpm,exceptions,13
illite_gpm,hold_slack_ns,0.005557
illite_gpm,max_delays_ns,10.709
illite_gpm,period_ns,0.709
illite_gpm,power_mw,197.021
illite_gpm,setup_slack_ns,0.068841
illite_gpm,synth_cells,90177
illite_gpm,timed_endpoints,99076
illite_gpm,wire_length_um,1.12766e+06
illite_gpm_1500,bench_cycles_per_cu32,32
illite_gpm_1500,bench_cycles_per_cu8,8
illite_gpm_1500,bench_lanes,16
illite_gpm_1500,cell_area_um2,16271.1
illite_gpm_1500,core_area_um2,67649.3
illite_gpm_1500,die_area_um2,70043.7
illite_gpm_1500,excepted_endpoints,38092
illite_gpm_1500,exceptions,13
illite_gpm_1500,hold_slack_ns,0.005557
illite_gpm_1500,max_delays_ns,10.667
illite_gpm_1500,period_ns,0.667
illite_gpm_1500,power_mw,204.774
illite_gpm_1500,setup_slack_ns,0.026841
illite_gpm_1500,synth_cells,90177
illite_gpm_1500,timed_endpoints,99076
illite_gpm_1500,wire_length_um,1.12766e+06
illite_gpm_1500_enable_clear,bench_cycles_per_cu32,32
illite_gpm_1500_enable_clear,bench_cycles_per_cu8,8
illite_gpm_1500_enable_clear,bench_lanes,16
illite_gpm_1500_enable_clear,cell_area_um2,16236
illite_gpm_1500_enable_clear,core_area_um2,67649.3
illite_gpm_1500_enable_clear,die_area_um2,70043.7
illite_gpm_1500_enable_clear,excepted_endpoints,38084
illite_gpm_1500_enable_clear,exceptions,13
illite_gpm_1500_enable_clear,hold_slack_ns,0.005804
illite_gpm_1500_enable_clear,max_delays_ns,10.667
illite_gpm_1500_enable_clear,period_ns,0.667
illite_gpm_1500_enable_clear,power_mw,204.714
illite_gpm_1500_enable_clear,setup_slack_ns,0.031604
illite_gpm_1500_enable_clear,synth_cells,91368
illite_gpm_1500_enable_clear,timed_endpoints,99072
illite_gpm_1500_enable_clear,wire_length_um,1.06792e+06
illite_gpm_1500_revision_1,bench_cycles_per_cu32,32
illite_gpm_1500_revision_1,bench_cycles_per_cu8,8
illite_gpm_1500_revision_1,bench_lanes,16
illite_gpm_1500_revision_1,cell_area_um2,16236
illite_gpm_1500_revision_1,core_area_um2,67649.3
illite_gpm_1500_revision_1,die_area_um2,70043.7
illite_gpm_1500_revision_1,excepted_endpoints,38084
illite_gpm_1500_revision_1,exceptions,13
illite_gpm_1500_revision_1,hold_slack_ns,0.00583
illite_gpm_1500_revision_1,max_delays_ns,10.667
illite_gpm_1500_revision_1,period_ns,0.667
illite_gpm_1500_revision_1,power_mw,204.713
illite_gpm_1500_revision_1,setup_slack_ns,0.031604
illite_gpm_1500_revision_1,synth_cells,89974
illite_gpm_1500_revision_1,timed_endpoints,99070
illite_gpm_1500_revision_1,wire_length_um,1.06783e+06
illite_gpm_enable_clear,bench_cycles_per_cu32,32
illite_gpm_enable_clear,bench_cycles_per_cu8,8
illite_gpm_enable_clear,bench_lanes,16
illite_gpm_enable_clear,cell_area_um2,16236
illite_gpm_enable_clear,core_area_um2,67649.3
illite_gpm_enable_clear,die_area_um2,70043.7
illite_gpm_enable_clear,excepted_endpoints,38084
illite_gpm_enable_clear,exceptions,13
illite_gpm_enable_clear,hold_slack_ns,0.005804
illite_gpm_enable_clear,max_delays_ns,10.709
illite_gpm_enable_clear,period_ns,0.709
illite_gpm_enable_clear,power_mw,196.928
illite_gpm_enable_clear,setup_slack_ns,0.073604
illite_gpm_enable_clear,synth_cells,91368
illite_gpm_enable_clear,timed_endpoints,99072
illite_gpm_enable_clear,wire_length_um,1.06792e+06
illite_gpm_l8,bench_cycles_per_cu32,64
illite_gpm_l8,bench_cycles_per_cu8,16
illite_gpm_l8,bench_lanes,8
illite_gpm_l8,cell_area_um2,12415.8
illite_gpm_l8,core_area_um2,62283.9
illite_gpm_l8,die_area_um2,64586.8
illite_gpm_l8,excepted_endpoints,30176
illite_gpm_l8,exceptions,13
illite_gpm_l8,hold_slack_ns,0.004975
illite_gpm_l8,max_delays_ns,10.709
illite_gpm_l8,period_ns,0.709
illite_gpm_l8,power_mw,194.538
illite_gpm_l8,setup_slack_ns,0.037056
illite_gpm_l8,synth_cells,69063
illite_gpm_l8,timed_endpoints,79316
illite_gpm_l8,wire_length_um,787365
illite_gpm_l8_enable_clear,bench_cycles_per_cu32,64
illite_gpm_l8_enable_clear,bench_cycles_per_cu8,16
illite_gpm_l8_enable_clear,bench_lanes,8
illite_gpm_l8_enable_clear,cell_area_um2,12165.1
illite_gpm_l8_enable_clear,core_area_um2,62283.9
illite_gpm_l8_enable_clear,die_area_um2,64586.8
illite_gpm_l8_enable_clear,excepted_endpoints,30168
illite_gpm_l8_enable_clear,exceptions,13
illite_gpm_l8_enable_clear,hold_slack_ns,0.007482
illite_gpm_l8_enable_clear,max_delays_ns,10.709
illite_gpm_l8_enable_clear,period_ns,0.709
illite_gpm_l8_enable_clear,power_mw,194.139
illite_gpm_l8_enable_clear,setup_slack_ns,0.031192
illite_gpm_l8_enable_clear,synth_cells,68667
illite_gpm_l8_enable_clear,timed_endpoints,79312
illite_gpm_l8_enable_clear,wire_length_um,780447
illite_gpm_l8_revision_1,bench_cycles_per_cu32,64
illite_gpm_l8_revision_1,bench_cycles_per_cu8,16
illite_gpm_l8_revision_1,bench_lanes,8
illite_gpm_l8_revision_1,cell_area_um2,12165.1
illite_gpm_l8_revision_1,core_area_um2,62283.9
illite_gpm_l8_revision_1,die_area_um2,64586.8
illite_gpm_l8_revision_1,excepted_endpoints,30168
illite_gpm_l8_revision_1,exceptions,13
illite_gpm_l8_revision_1,hold_slack_ns,0.007482
illite_gpm_l8_revision_1,max_delays_ns,10.709
illite_gpm_l8_revision_1,period_ns,0.709
illite_gpm_l8_revision_1,power_mw,194.138
illite_gpm_l8_revision_1,setup_slack_ns,0.031192
illite_gpm_l8_revision_1,synth_cells,68655
illite_gpm_l8_revision_1,timed_endpoints,79310
illite_gpm_l8_revision_1,wire_length_um,780365
illite_gpm_revision_1,bench_cycles_per_cu32,32
illite_gpm_revision_1,bench_cycles_per_cu8,8
illite_gpm_revision_1,bench_lanes,16
illite_gpm_revision_1,cell_area_um2,16236
illite_gpm_revision_1,core_area_um2,67649.3
illite_gpm_revision_1,die_area_um2,70043.7
illite_gpm_revision_1,excepted_endpoints,38084
illite_gpm_revision_1,exceptions,13
illite_gpm_revision_1,hold_slack_ns,0.00583
illite_gpm_revision_1,max_delays_ns,10.709
illite_gpm_revision_1,period_ns,0.709
illite_gpm_revision_1,power_mw,196.927
illite_gpm_revision_1,setup_slack_ns,0.073604
illite_gpm_revision_1,synth_cells,89974
illite_gpm_revision_1,timed_endpoints,99070
illite_gpm_revision_1,wire_length_um,1.06783e+06

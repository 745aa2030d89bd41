name,figure,value
csi_engine,bench_report_cycles,2264
csi_engine,cell_area_um2,23220.9
csi_engine,core_area_um2,73912.4
csi_engine,die_area_um2,76422.5
csi_engine,excepted_endpoints,892
csi_engine,exceptions,12
csi_engine,hold_slack_ns,0.005603
csi_engine,max_delays_ns,0.892857
csi_engine,period_ns,0.892857
csi_engine,power_mw,186.978
csi_engine,setup_slack_ns,0.036069
csi_engine,synth_cells,118594
csi_engine,timed_endpoints,147200
csi_engine,wire_length_um,1.09565e+06
csi_engine_1200,bench_report_cycles,2264
csi_engine_1200,cell_area_um2,23542.4
csi_engine_1200,core_area_um2,73912.4
csi_engine_1200,die_area_um2,76422.5
csi_engine_1200,excepted_endpoints,888
csi_engine_1200,exceptions,12
csi_engine_1200,hold_slack_ns,0.004098
csi_engine_1200,max_delays_ns,0.833333
csi_engine_1200,period_ns,0.833333
csi_engine_1200,power_mw,201.696
csi_engine_1200,setup_slack_ns,0.01665
csi_engine_1200,synth_cells,120981
csi_engine_1200,timed_endpoints,147198
csi_engine_1200,wire_length_um,1.1179e+06
csi_engine_1200_eco,bench_report_cycles,2264
csi_engine_1200_eco,cell_area_um2,23607.9
csi_engine_1200_eco,core_area_um2,73912.4
csi_engine_1200_eco,die_area_um2,76422.5
csi_engine_1200_eco,eco_cells,400
csi_engine_1200_eco,excepted_endpoints,924
csi_engine_1200_eco,exceptions,12
csi_engine_1200_eco,hold_slack_ns,0.004465
csi_engine_1200_eco,max_delays_ns,0.833333
csi_engine_1200_eco,period_ns,0.833333
csi_engine_1200_eco,power_mw,201.8
csi_engine_1200_eco,setup_slack_ns,0.015121
csi_engine_1200_eco,synth_cells,121406
csi_engine_1200_eco,timed_endpoints,147520
csi_engine_1200_eco,wire_length_um,1.13052e+06
csi_engine_eco,bench_report_cycles,2264
csi_engine_eco,cell_area_um2,23287.4
csi_engine_eco,core_area_um2,73912.4
csi_engine_eco,die_area_um2,76422.5
csi_engine_eco,eco_cells,398
csi_engine_eco,excepted_endpoints,928
csi_engine_eco,exceptions,12
csi_engine_eco,hold_slack_ns,0.005603
csi_engine_eco,max_delays_ns,0.892857
csi_engine_eco,period_ns,0.892857
csi_engine_eco,power_mw,187.071
csi_engine_eco,setup_slack_ns,0.036069
csi_engine_eco,synth_cells,119659
csi_engine_eco,timed_endpoints,147522
csi_engine_eco,wire_length_um,1.10869e+06

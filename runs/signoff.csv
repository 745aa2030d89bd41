name,figure,value
csi_engine,bench_report_cycles,2264
csi_engine,cell_area_um2,23316.9
csi_engine,core_area_um2,73912.4
csi_engine,die_area_um2,76422.5
csi_engine,excepted_endpoints,890
csi_engine,exceptions,12
csi_engine,hold_slack_ns,0.003215
csi_engine,max_delays_ns,0.892857
csi_engine,period_ns,0.892857
csi_engine,power_mw,187.528
csi_engine,setup_slack_ns,0.02489
csi_engine,synth_cells,119437
csi_engine,timed_endpoints,147199
csi_engine,wire_length_um,1.10985e+06
csi_engine_1200,bench_report_cycles,2264
csi_engine_1200,cell_area_um2,23745.6
csi_engine_1200,core_area_um2,73912.4
csi_engine_1200,die_area_um2,76422.5
csi_engine_1200,excepted_endpoints,890
csi_engine_1200,exceptions,12
csi_engine_1200,hold_slack_ns,0.003959
csi_engine_1200,max_delays_ns,0.833333
csi_engine_1200,period_ns,0.833333
csi_engine_1200,power_mw,202.16
csi_engine_1200,setup_slack_ns,0.019361
csi_engine_1200,synth_cells,124189
csi_engine_1200,timed_endpoints,147199
csi_engine_1200,wire_length_um,1.1084e+06
csi_engine_1200_eco,bench_report_cycles,2264
csi_engine_1200_eco,cell_area_um2,23810.6
csi_engine_1200_eco,core_area_um2,73912.4
csi_engine_1200_eco,die_area_um2,76422.5
csi_engine_1200_eco,eco_cells,388
csi_engine_1200_eco,excepted_endpoints,926
csi_engine_1200_eco,exceptions,12
csi_engine_1200_eco,hold_slack_ns,0.004275
csi_engine_1200_eco,max_delays_ns,0.833333
csi_engine_1200_eco,period_ns,0.833333
csi_engine_1200_eco,power_mw,202.261
csi_engine_1200_eco,setup_slack_ns,0.019351
csi_engine_1200_eco,synth_cells,120609
csi_engine_1200_eco,timed_endpoints,147521
csi_engine_1200_eco,wire_length_um,1.12203e+06
csi_engine_eco,bench_report_cycles,2264
csi_engine_eco,cell_area_um2,23381.5
csi_engine_eco,core_area_um2,73912.4
csi_engine_eco,die_area_um2,76422.5
csi_engine_eco,eco_cells,387
csi_engine_eco,excepted_endpoints,926
csi_engine_eco,exceptions,12
csi_engine_eco,hold_slack_ns,0.003632
csi_engine_eco,max_delays_ns,0.892857
csi_engine_eco,period_ns,0.892857
csi_engine_eco,power_mw,187.619
csi_engine_eco,setup_slack_ns,0.024879
csi_engine_eco,synth_cells,119951
csi_engine_eco,timed_endpoints,147521
csi_engine_eco,wire_length_um,1.12003e+06

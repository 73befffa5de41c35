name,figure,value
xcor,bench_samples_per_cycle,2
xcor,cell_area_um2,393659
xcor,core_area_um2,5.52651e+06
xcor,die_area_um2,5.62936e+06
xcor,excepted_endpoints,1210
xcor,exceptions,17
xcor,hold_slack_ns,0.054476
xcor,max_delays_ns,12.5
xcor,period_ns,12.5
xcor,power_mw,101.325
xcor,setup_slack_ns,1.20036
xcor,synth_cells,27055
xcor,timed_endpoints,22306
xcor,wire_length_um,1.94707e+06
xcor_90,bench_samples_per_cycle,2
xcor_90,cell_area_um2,444940
xcor_90,core_area_um2,5.52651e+06
xcor_90,die_area_um2,5.62936e+06
xcor_90,excepted_endpoints,3329
xcor_90,exceptions,26
xcor_90,hold_slack_ns,0.050987
xcor_90,max_delays_ns,51.111
xcor_90,period_ns,11.111
xcor_90,power_mw,82.3872
xcor_90,setup_slack_ns,1.06272
xcor_90,synth_cells,29557
xcor_90,timed_endpoints,39032
xcor_90,wire_length_um,2.20954e+06
xcor_90_b0,bench_samples_per_cycle,2
xcor_90_b0,cell_area_um2,448673
xcor_90_b0,core_area_um2,5.52651e+06
xcor_90_b0,die_area_um2,5.62936e+06
xcor_90_b0,excepted_endpoints,40205
xcor_90_b0,exceptions,28
xcor_90_b0,hold_slack_ns,0.0471
xcor_90_b0,max_delays_ns,51.111
xcor_90_b0,period_ns,11.111
xcor_90_b0,power_mw,83.0188
xcor_90_b0,setup_slack_ns,0.709927
xcor_90_b0,synth_cells,29557
xcor_90_b0,timed_endpoints,51661
xcor_90_b0,wire_length_um,2.24341e+06
xcor_90_b1,bench_samples_per_cycle,2
xcor_90_b1,cell_area_um2,448673
xcor_90_b1,core_area_um2,5.52651e+06
xcor_90_b1,die_area_um2,5.62936e+06
xcor_90_b1,excepted_endpoints,40240
xcor_90_b1,exceptions,28
xcor_90_b1,hold_slack_ns,0.046769
xcor_90_b1,max_delays_ns,51.111
xcor_90_b1,period_ns,11.111
xcor_90_b1,power_mw,82.9968
xcor_90_b1,setup_slack_ns,0.70913
xcor_90_b1,synth_cells,29557
xcor_90_b1,timed_endpoints,51682
xcor_90_b1,wire_length_um,2.24581e+06
xcor_eco1,bench_samples_per_cycle,2
xcor_eco1,cell_area_um2,434800
xcor_eco1,core_area_um2,5.52651e+06
xcor_eco1,die_area_um2,5.62936e+06
xcor_eco1,excepted_endpoints,1224
xcor_eco1,exceptions,17
xcor_eco1,hold_slack_ns,0.0508
xcor_eco1,max_delays_ns,12.5
xcor_eco1,period_ns,12.5
xcor_eco1,power_mw,107.486
xcor_eco1,setup_slack_ns,0.472021
xcor_eco1,synth_cells,29747
xcor_eco1,timed_endpoints,24640
xcor_eco1,wire_length_um,2.27605e+06
xcor_eco2,bench_samples_per_cycle,2
xcor_eco2,cell_area_um2,435455
xcor_eco2,core_area_um2,5.52651e+06
xcor_eco2,die_area_um2,5.62936e+06
xcor_eco2,excepted_endpoints,1224
xcor_eco2,exceptions,17
xcor_eco2,hold_slack_ns,0.050794
xcor_eco2,max_delays_ns,12.5
xcor_eco2,period_ns,12.5
xcor_eco2,power_mw,75.7437
xcor_eco2,setup_slack_ns,0.472022
xcor_eco2,synth_cells,29207
xcor_eco2,timed_endpoints,24704
xcor_eco2,wire_length_um,2.27749e+06
xcor_eco3,bench_samples_per_cycle,2
xcor_eco3,cell_area_um2,436381
xcor_eco3,core_area_um2,5.52651e+06
xcor_eco3,die_area_um2,5.62936e+06
xcor_eco3,excepted_endpoints,2850
xcor_eco3,exceptions,26
xcor_eco3,hold_slack_ns,0.050797
xcor_eco3,max_delays_ns,52.5
xcor_eco3,period_ns,12.5
xcor_eco3,power_mw,75.7758
xcor_eco3,setup_slack_ns,0.472021
xcor_eco3,synth_cells,29009
xcor_eco3,timed_endpoints,37106
xcor_eco3,wire_length_um,2.30636e+06

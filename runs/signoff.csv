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

name,figure,value
rubicon_sfp,bench_line_cycles,720
rubicon_sfp,bench_line_latency_cycles,2175
rubicon_sfp,cell_area_um2,722836
rubicon_sfp,core_area_um2,7.28889e+06
rubicon_sfp,die_area_um2,7.44033e+06
rubicon_sfp,die_aspect,4.49503
rubicon_sfp,excepted_endpoints,479
rubicon_sfp,exceptions,14
rubicon_sfp,hold_slack_ns,0.10255
rubicon_sfp,max_delays_ns,12.66
rubicon_sfp,period_ns,12.66
rubicon_sfp,power_mw,170.435
rubicon_sfp,setup_slack_ns,0.238966
rubicon_sfp,synth_cells,46092
rubicon_sfp,timed_endpoints,61848
rubicon_sfp,wire_length_um,3.68609e+06
rubicon_sfp-eco,bench_line_cycles,720
rubicon_sfp-eco,bench_line_latency_cycles,2175
rubicon_sfp-eco,cell_area_um2,722603
rubicon_sfp-eco,core_area_um2,7.28889e+06
rubicon_sfp-eco,die_area_um2,7.44033e+06
rubicon_sfp-eco,die_aspect,4.49503
rubicon_sfp-eco,eco_cells_displaced,264
rubicon_sfp-eco,excepted_endpoints,479
rubicon_sfp-eco,exceptions,14
rubicon_sfp-eco,hold_slack_ns,0.045874
rubicon_sfp-eco,max_delays_ns,12.66
rubicon_sfp-eco,period_ns,12.66
rubicon_sfp-eco,power_mw,171.744
rubicon_sfp-eco,setup_slack_ns,0.646395
rubicon_sfp-eco,synth_cells,46092
rubicon_sfp-eco,timed_endpoints,61848
rubicon_sfp-eco,wire_length_um,3.66713e+06

name,figure,value
ple_chip,bench_peak_interval_cycles,8
ple_chip,cell_area_um2,261.274
ple_chip,core_area_um2,3.61428e+06
ple_chip,die_area_um2,7.02621e+06
ple_chip,excepted_endpoints,8
ple_chip,exceptions,11
ple_chip,hold_slack_ns,0.190652
ple_chip,max_delays_ns,34.5
ple_chip,period_ns,7.5
ple_chip,power_mw,81.871
ple_chip,setup_slack_ns,0.659602
ple_chip,synth_cells,48
ple_chip,timed_endpoints,70
ple_chip,wire_length_um,10879
ple_core,bench_peak_interval_cycles,8
ple_core,cell_area_um2,1.27385e+06
ple_core,core_area_um2,3.42828e+06
ple_core,die_area_um2,3.47398e+06
ple_core,excepted_endpoints,356
ple_core,exceptions,20
ple_core,hold_slack_ns,0.046324
ple_core,max_delays_ns,33.72
ple_core,period_ns,7.5
ple_core,power_mw,69.6278
ple_core,setup_slack_ns,0.137748
ple_core,synth_cells,49811
ple_core,timed_endpoints,25580
ple_core,wire_length_um,4.54412e+06

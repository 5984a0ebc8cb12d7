name,figure,value
wsb,bench_admit_interval,2
wsb,bench_admit_latency,5
wsb,bench_drain_interval,2
wsb,bench_retire_interval,2
wsb,cell_area_um2,2.22216e+06
wsb,core_area_um2,5.78075e+06
wsb,die_area_um2,5.90223e+06
wsb,excepted_endpoints,11962
wsb,exceptions,12
wsb,hold_slack_ns,0.004063
wsb,max_delays_ns,8
wsb,period_ns,8.474
wsb,power_mw,104.891
wsb,setup_slack_ns,-0.747852
wsb,synth_cells,135319
wsb,timed_endpoints,84182
wsb,wire_length_um,1.07837e+07

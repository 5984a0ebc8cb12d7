name,figure,value
wsb,bench_admit_interval,2
wsb,bench_admit_latency,5
wsb,bench_drain_interval,2
wsb,bench_retire_interval,2
wsb,cell_area_um2,2.33984e+06
wsb,core_area_um2,5.61505e+06
wsb,die_area_um2,5.733e+06
wsb,excepted_endpoints,12792
wsb,exceptions,12
wsb,hold_slack_ns,0.019994
wsb,max_delays_ns,8
wsb,period_ns,8.474
wsb,power_mw,118.208
wsb,setup_slack_ns,0.11825
wsb,synth_cells,155816
wsb,timed_endpoints,89386
wsb,wire_length_um,9.0384e+06
wsb_eco,bench_admit_interval,2
wsb_eco,bench_admit_latency,5
wsb_eco,bench_drain_interval,2
wsb_eco,bench_retire_interval,2
wsb_eco,cell_area_um2,2.24598e+06
wsb_eco,core_area_um2,5.61505e+06
wsb_eco,die_area_um2,5.733e+06
wsb_eco,excepted_endpoints,12814
wsb_eco,exceptions,12
wsb_eco,hold_slack_ns,0.020488
wsb_eco,max_delays_ns,8
wsb_eco,period_ns,8.474
wsb_eco,power_mw,104.7
wsb_eco,setup_slack_ns,0.006884
wsb_eco,synth_cells,155816
wsb_eco,timed_endpoints,89397
wsb_eco,wire_length_um,9.17331e+06

name,figure,value
memctl-fix,bench_cycles,12068
memctl-fix,cell_area_um2,642807
memctl-fix,core_area_um2,1.37579e+06
memctl-fix,die_area_um2,1.4641e+06
memctl-fix,excepted_endpoints,1106
memctl-fix,exceptions,18
memctl-fix,hold_slack_ns,0.058288
memctl-fix,max_delays_ns,8
memctl-fix,period_ns,10
memctl-fix,power_mw,55.0116
memctl-fix,setup_slack_ns,-1.69541
memctl-fix,synth_cells,42009
memctl-fix,timed_endpoints,17582
memctl-fix,wire_length_um,2.72541e+06
memctl-start,bench_cycles,12068
memctl-start,cell_area_um2,642807
memctl-start,core_area_um2,1.37579e+06
memctl-start,die_area_um2,1.4641e+06
memctl-start,excepted_endpoints,1106
memctl-start,exceptions,18
memctl-start,hold_slack_ns,0.058288
memctl-start,max_delays_ns,8
memctl-start,period_ns,10
memctl-start,power_mw,55.0089
memctl-start,setup_slack_ns,-1.69541
memctl-start,synth_cells,42009
memctl-start,timed_endpoints,17582
memctl-start,wire_length_um,2.72541e+06

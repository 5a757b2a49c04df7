name,figure,value
dsp-start,bench_cycles,24101
dsp-start,bench_cycles_per_sample,20.08
dsp-start,bench_outputs,3600
dsp-start,bench_samples,1200
dsp-start,cell_area_um2,373567
dsp-start,core_area_um2,759925
dsp-start,die_area_um2,828100
dsp-start,excepted_endpoints,20
dsp-start,exceptions,6
dsp-start,hold_slack_ns,0.057654
dsp-start,max_delays_ns,8
dsp-start,period_ns,10
dsp-start,power_mw,31.8394
dsp-start,setup_slack_ns,0.603347
dsp-start,synth_cells,30525
dsp-start,timed_endpoints,4405
dsp-start,wire_length_um,943862
ecc-fix,bench_cycles,33385
ecc-fix,bench_cycles_with_correction,149
ecc-fix,bench_data_beats,29056
ecc-fix,bench_host_reads,146
ecc-fix,bench_scrub_reads,32331
ecc-fix,bench_scrub_reads_held,908
ecc-fix,bench_scrub_reads_with_single,142
ecc-fix,bench_scrub_reads_with_syndrome,17456
ecc-fix,cell_area_um2,458806
ecc-fix,core_area_um2,759925
ecc-fix,die_area_um2,828100
ecc-fix,excepted_endpoints,6
ecc-fix,exceptions,2
ecc-fix,hold_slack_ns,0.08461
ecc-fix,max_delays_ns,10
ecc-fix,period_ns,10
ecc-fix,power_mw,53.312
ecc-fix,setup_slack_ns,0.841491
ecc-fix,synth_cells,30200
ecc-fix,timed_endpoints,8117
ecc-fix,wire_length_um,1.06208e+06
ecc-start,bench_cycles,33385
ecc-start,bench_cycles_with_correction,149
ecc-start,bench_data_beats,29056
ecc-start,bench_host_reads,146
ecc-start,bench_scrub_reads,32331
ecc-start,bench_scrub_reads_held,908
ecc-start,bench_scrub_reads_with_single,142
ecc-start,bench_scrub_reads_with_syndrome,17456
ecc-start,cell_area_um2,458806
ecc-start,core_area_um2,759925
ecc-start,die_area_um2,828100
ecc-start,excepted_endpoints,6
ecc-start,exceptions,2
ecc-start,hold_slack_ns,0.08461
ecc-start,max_delays_ns,10
ecc-start,period_ns,10
ecc-start,power_mw,53.312
ecc-start,setup_slack_ns,0.841491
ecc-start,synth_cells,30200
ecc-start,timed_endpoints,8117
ecc-start,wire_length_um,1.06208e+06
memctl-fix,bench_cycles,12055
memctl-fix,cell_area_um2,697189
memctl-fix,core_area_um2,1.61859e+06
memctl-fix,die_area_um2,1.7161e+06
memctl-fix,excepted_endpoints,1130
memctl-fix,exceptions,18
memctl-fix,hold_slack_ns,0.091196
memctl-fix,max_delays_ns,8
memctl-fix,period_ns,10
memctl-fix,power_mw,65.4217
memctl-fix,setup_slack_ns,0.324129
memctl-fix,synth_cells,44794
memctl-fix,timed_endpoints,20420
memctl-fix,wire_length_um,3.07845e+06
memctl-start,bench_cycles,12055
memctl-start,cell_area_um2,697189
memctl-start,core_area_um2,1.61859e+06
memctl-start,die_area_um2,1.7161e+06
memctl-start,excepted_endpoints,1130
memctl-start,exceptions,18
memctl-start,hold_slack_ns,0.091196
memctl-start,max_delays_ns,8
memctl-start,period_ns,10
memctl-start,power_mw,65.4217
memctl-start,setup_slack_ns,0.324129
memctl-start,synth_cells,44794
memctl-start,timed_endpoints,20420
memctl-start,wire_length_um,3.07845e+06

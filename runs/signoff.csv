name,figure,value
shofar_smd-func,bench_bucket_cycles,2612
shofar_smd-func,bench_channel_latency,2
shofar_smd-func,bench_ingest_pct,99.2
shofar_smd-func,bench_merge_passes,5
shofar_smd-func,bench_peak_end_ns,9894
shofar_smd-func,bench_peak_start_ns,3614
shofar_smd-func,cell_area_um2,14440.1
shofar_smd-func,core_area_um2,49726
shofar_smd-func,cycles_per_pass,522.4
shofar_smd-func,die_area_um2,51788.2
shofar_smd-func,die_aspect,1.97333
shofar_smd-func,excepted_endpoints,372
shofar_smd-func,exceptions,10
shofar_smd-func,hold_slack_ns,0.001867
shofar_smd-func,max_delays_ns,1
shofar_smd-func,period_ns,1
shofar_smd-func,power_mw,143.339
shofar_smd-func,setup_slack_ns,0.001076
shofar_smd-func,synth_cells,82725
shofar_smd-func,timed_endpoints,188138
shofar_smd-func,wire_length_um,950647
shofar_smd-shift,bench_bucket_cycles,2612
shofar_smd-shift,bench_channel_latency,2
shofar_smd-shift,bench_ingest_pct,99.2
shofar_smd-shift,bench_merge_passes,5
shofar_smd-shift,bench_peak_end_ns,9894
shofar_smd-shift,bench_peak_start_ns,3614
shofar_smd-shift,cell_area_um2,14440.1
shofar_smd-shift,core_area_um2,49726
shofar_smd-shift,cycles_per_pass,522.4
shofar_smd-shift,die_area_um2,51788.2
shofar_smd-shift,die_aspect,1.97333
shofar_smd-shift,excepted_endpoints,372
shofar_smd-shift,exceptions,10
shofar_smd-shift,hold_slack_ns,0.001867
shofar_smd-shift,max_delays_ns,1
shofar_smd-shift,period_ns,1
shofar_smd-shift,power_mw,20.4134
shofar_smd-shift,setup_slack_ns,0.001076
shofar_smd-shift,synth_cells,82725
shofar_smd-shift,timed_endpoints,188138
shofar_smd-shift,wire_length_um,950647

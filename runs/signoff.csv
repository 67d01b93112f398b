name,figure,value
mpre_pass,bench_slice_overrun_cycles,0
mpre_pass,bench_target_gap_bytes,2
mpre_pass,cell_area_um2,5138.81
mpre_pass,core_area_um2,11578.2
mpre_pass,die_area_um2,12060.6
mpre_pass,excepted_endpoints,0
mpre_pass,exceptions,1
mpre_pass,hold_slack_ns,0.010999
mpre_pass,period_ns,1.25
mpre_pass,power_mw,18.435
mpre_pass,setup_slack_ns,0.033962
mpre_pass,synth_cells,27740
mpre_pass,timed_endpoints,27866
mpre_pass,wire_length_um,156408

name,figure,value
inlet_mpre,bench_slice_overrun_cycles,0
inlet_mpre,bench_target_gap_bytes,2
inlet_mpre,cell_area_um2,3477.84
inlet_mpre,core_area_um2,132392
inlet_mpre,die_area_um2,134334
inlet_mpre,excepted_endpoints,272
inlet_mpre,exceptions,13
inlet_mpre,hold_slack_ns,0.005032
inlet_mpre,max_delays_ns,3.75
inlet_mpre,multicycles,3
inlet_mpre,period_ns,1.25
inlet_mpre,power_mw,154.788
inlet_mpre,setup_slack_ns,-0.006761
inlet_mpre,synth_cells,11458
inlet_mpre,timed_endpoints,17306
inlet_mpre,wire_length_um,417329
mpre_pass,bench_slice_overrun_cycles,0
mpre_pass,bench_target_gap_bytes,2
mpre_pass,cell_area_um2,5120.82
mpre_pass,core_area_um2,11578.2
mpre_pass,die_area_um2,12060.6
mpre_pass,excepted_endpoints,0
mpre_pass,exceptions,1
mpre_pass,hold_slack_ns,0.011122
mpre_pass,period_ns,1.25
mpre_pass,power_mw,18.4425
mpre_pass,setup_slack_ns,0.03739
mpre_pass,synth_cells,27740
mpre_pass,timed_endpoints,27866
mpre_pass,wire_length_um,154944

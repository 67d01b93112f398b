name,figure,value
inlet_mpre,bench_slice_overrun_cycles,0
inlet_mpre,bench_target_gap_bytes,2
inlet_mpre,cell_area_um2,3542.87
inlet_mpre,core_area_um2,132181
inlet_mpre,die_area_um2,134121
inlet_mpre,excepted_endpoints,426
inlet_mpre,exceptions,12
inlet_mpre,hold_slack_ns,0.017911
inlet_mpre,max_delays_ns,13.75
inlet_mpre,multicycles,3
inlet_mpre,period_ns,1.25
inlet_mpre,power_mw,101.493
inlet_mpre,setup_slack_ns,0.028571
inlet_mpre,synth_cells,11508
inlet_mpre,timed_endpoints,17470
inlet_mpre,wire_length_um,352728
inlet_mpre_eco1,bench_slice_overrun_cycles,0
inlet_mpre_eco1,bench_target_gap_bytes,2
inlet_mpre_eco1,cell_area_um2,3679.48
inlet_mpre_eco1,core_area_um2,132181
inlet_mpre_eco1,die_area_um2,134121
inlet_mpre_eco1,excepted_endpoints,426
inlet_mpre_eco1,exceptions,12
inlet_mpre_eco1,hold_slack_ns,0.017911
inlet_mpre_eco1,max_delays_ns,13.75
inlet_mpre_eco1,multicycles,3
inlet_mpre_eco1,period_ns,1.25
inlet_mpre_eco1,power_mw,101.617
inlet_mpre_eco1,setup_slack_ns,0.018997
inlet_mpre_eco1,synth_cells,12051
inlet_mpre_eco1,timed_endpoints,17810
inlet_mpre_eco1,wire_length_um,392190
mpre_pass,bench_slice_overrun_cycles,0
mpre_pass,bench_target_gap_bytes,2
mpre_pass,cell_area_um2,5065.03
mpre_pass,core_area_um2,11573.6
mpre_pass,die_area_um2,12055.9
mpre_pass,excepted_endpoints,0
mpre_pass,exceptions,1
mpre_pass,hold_slack_ns,0.011018
mpre_pass,period_ns,1.25
mpre_pass,power_mw,24.423
mpre_pass,setup_slack_ns,0.053016
mpre_pass,synth_cells,27713
mpre_pass,timed_endpoints,27856
mpre_pass,wire_length_um,156387

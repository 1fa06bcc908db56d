name,figure,value
iqp_carrier,bench_cycles_per_block,48
iqp_carrier,cell_area_um2,3095.51
iqp_carrier,core_area_um2,7420.49
iqp_carrier,die_area_um2,7611.49
iqp_carrier,excepted_endpoints,0
iqp_carrier,exceptions,2
iqp_carrier,hold_slack_ns,0.009352
iqp_carrier,period_ns,0.9434
iqp_carrier,power_mw,36.5861
iqp_carrier,setup_slack_ns,0.025622
iqp_carrier,synth_cells,21026
iqp_carrier,timed_endpoints,10946
iqp_carrier,wire_length_um,112781

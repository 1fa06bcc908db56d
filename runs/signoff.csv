name,figure,value
iqp_carrier,bench_cycles_per_block,48
iqp_carrier,cell_area_um2,3060.39
iqp_carrier,core_area_um2,7420.49
iqp_carrier,die_area_um2,7611.49
iqp_carrier,excepted_endpoints,0
iqp_carrier,exceptions,2
iqp_carrier,hold_slack_ns,0.008746
iqp_carrier,period_ns,0.9434
iqp_carrier,power_mw,36.5012
iqp_carrier,setup_slack_ns,0.029272
iqp_carrier,synth_cells,20813
iqp_carrier,timed_endpoints,10946
iqp_carrier,wire_length_um,112334
iqp_carrier-b1,bench_cycles_per_block,48
iqp_carrier-b1,cell_area_um2,3060.39
iqp_carrier-b1,core_area_um2,7420.49
iqp_carrier-b1,die_area_um2,7611.49
iqp_carrier-b1,excepted_endpoints,0
iqp_carrier-b1,exceptions,2
iqp_carrier-b1,hold_slack_ns,0.008571
iqp_carrier-b1,period_ns,0.9434
iqp_carrier-b1,power_mw,36.5026
iqp_carrier-b1,setup_slack_ns,0.029437
iqp_carrier-b1,synth_cells,20933
iqp_carrier-b1,timed_endpoints,10946
iqp_carrier-b1,wire_length_um,112469
iqp_top,bench_cycles_per_frame,256
iqp_top,cell_area_um2,712.32
iqp_top,core_area_um2,61316.5
iqp_top,die_area_um2,61885.1
iqp_top,excepted_endpoints,44
iqp_top,exceptions,26
iqp_top,hold_slack_ns,0.013275
iqp_top,max_delays_ns,8.8004
iqp_top,period_ns,0.9434
iqp_top,power_mw,171.19
iqp_top,setup_slack_ns,0.073835
iqp_top,synth_cells,2745
iqp_top,timed_endpoints,3392
iqp_top,wire_length_um,56946.5
iqp_top-b1,bench_cycles_per_frame,256
iqp_top-b1,cell_area_um2,712.32
iqp_top-b1,core_area_um2,61316.5
iqp_top-b1,die_area_um2,61885.1
iqp_top-b1,excepted_endpoints,44
iqp_top-b1,exceptions,26
iqp_top-b1,hold_slack_ns,0.013443
iqp_top-b1,max_delays_ns,8.8004
iqp_top-b1,period_ns,0.9434
iqp_top-b1,power_mw,171.197
iqp_top-b1,setup_slack_ns,0.073661
iqp_top-b1,synth_cells,2742
iqp_top-b1,timed_endpoints,3400
iqp_top-b1,wire_length_um,57081

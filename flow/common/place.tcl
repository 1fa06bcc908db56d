# Placement: design repair, legal placement, setup repair at SS and hold repair at FF
source [file dirname [info script]]/open.tcl
open_checkpoint 4_1_global.odb
read_constraints func

set_repair_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Slew, capacitance and fanout. The scan enable is a constant in both modes, which repair would leave
# unbuffered, so its case analysis is lifted for this step. SI paths stay timed in the functional mode.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
estimate_parasitics -placement

# Timing
repair_setup
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the new cells
global_connect

# Reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_place_drv.txt
write_db $build/4_place.odb

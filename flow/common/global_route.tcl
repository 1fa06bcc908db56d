# Global routing, then design and timing repair on its parasitics at both corners
source [file dirname [info script]]/open.tcl
open_checkpoint 5_cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_repair_cells

# Layers and the capacity held back on each for the detailed router
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/6_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Slew and capacitance
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_1_grt_congestion_design.rpt
estimate_parasitics -global_routing

# Setup at SS, then hold at FF with the level's margin
repair_setup
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_1_grt_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Supplies of the new cells
global_connect

# Reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_1_grt_drv.txt
write_db $build/6_1_grt.odb

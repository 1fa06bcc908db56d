# Global placement, then the scan chains and a first legal placement
source [file dirname [info script]]/open.tcl
open_checkpoint 3_pdn.odb
read_constraints func

set_repair_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
remove_buffers

# One tie cell for each constant input, next to it
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

global_placement -timing_driven -density $place_density

# Spares first, so that their flops join the chains
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_stitch.tcl

# A buffer at each port, after the chains have put the scan outputs on their last flops. The clock
# port is left to the tree, and the scan enable to placement's design repair. The cell is named,
# because the smallest buffer on offer is a hold cell.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Legal now, so that the checks after this stage see every cell in a row
detailed_placement
estimate_parasitics -placement
check_constraints 4_1_global

# Supplies of the new cells
global_connect

report_design_area
report_worst_slack -max
report_tns
write_db $build/4_1_global.odb

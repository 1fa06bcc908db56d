# Fill and the final database. Taps stay, and every gap in a row gets a filler cell.
source [file dirname [info script]]/open.tcl
open_checkpoint 6_2_route.odb

# The placer puts beside each cell only fillers of its own flavor (DPL-0050), so every flavor's
# fillers are offered.
filler_placement [concat $fill_cells [string map {_L _R} $fill_cells] [string map {_L _SL} $fill_cells]]
global_connect
check_placement -verbose

report_design_area
write_db $build/6_final.odb
write_def $build/6_final.def

# Power grid
source [file dirname [info script]]/open.tcl
open_checkpoint 2_floorplan.odb

source $level_dir/pdn.tcl
pdngen

# Every supply pin on its net, and every net's grid joined to its pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/3_pdn_$net.txt
}
write_db $build/3_pdn.odb

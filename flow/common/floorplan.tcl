# Floorplan: netlist, outline, macros and pins, taps, scan flops
source [file dirname [info script]]/open.tcl

# Netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
if {[info exists blocks]} {
  foreach name $blocks {
    read_lef $block_views/$name.lef
  }
}
load_libraries
read_verilog $build/1_synth.v
link_design $design
source $platform_dir/setRC.tcl
read_constraints func
check_constraints 2_floorplan

# Outline
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros, their keep-outs and the pins, found by query
source $level_dir/floorplan.tcl

# Taps and end caps; rows stop at the macros' keep-out rings
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Scan flops
source [file dirname [info script]]/scan_replace.tcl

report_design_area
write_db $build/2_floorplan.odb

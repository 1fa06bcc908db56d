# Top floorplan: partition column on the west, arbiter, framer and output FIFO on the east
source [file dirname [info script]]/../common/platform.tcl

set build $::env(BUILD_DIR)
set views $::env(CARRIER_VIEWS)

# Views and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $::env(MACROS) {
  read_lef [macro_lef $macro]
}
read_lef $views/iqp_carrier.lef
foreach flavor $repair_flavors {
  foreach lib [cell_libs SS $flavor] {
    read_liberty $lib
  }
}
foreach macro $::env(MACROS) {
  read_liberty [macro_lib $macro]
}
read_liberty $views/iqp_carrier_SS.lib
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Round up or down to a multiple of step
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Areas from the netlist
set partition_master [[ord::get_db] findMaster iqp_carrier]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set partitions {}
set partition_area 0.0
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "iqp_carrier"} {
    lappend partitions [$inst getName]
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[lsort $partitions] ne {u_car0 u_car1 u_car2 u_car3}} {
  error "expected partitions u_car0 to u_car3, found: $partitions"
}

# Core outline
# West to east: port buffers, the partition column, the clock spine, then the top's own logic. The height
# follows from the utilization target, with the cell area grown for scan, the clock tree, repair and spares,
# and never less than the column plus the clearance that keeps short untapped rows off the macros.
set port_strip 15.0
set spine_gap 7.0
set east_region 50.0
set edge_clearance 14.0
set target_utilization 0.52
set cell_growth 1.30
set core_margin [expr {4 * $row_height}]

set core_width [snap_up [expr {$port_strip + $partition_width + $spine_gap + $east_region}] $site_width]
set partition_step [snap_down [expr {$partition_height + 12.0}] $row_height]
set channel [expr {$partition_step - $partition_height}]
set column_height [expr {3 * $partition_step + $partition_height}]
set placed_area [expr {$partition_area + $macro_area + $cell_growth * $cell_area}]
set core_height [expr {max($placed_area / $target_utilization / $core_width, $column_height + 2 * $edge_clearance)}]
set core_height [snap_up $core_height [expr {2 * $row_height}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
set middle [expr {$core_bottom + $core_height / 2}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Partition column
# u_car0 is north. All four keep R0, so the stream pins face the west edge and the grant, word and
# configuration pins face the spine.
set column_left [snap_up [expr {$core_left + $port_strip}] $site_width]
set column_bottom [expr {$core_bottom + [snap_down [expr {($core_height - $column_height) / 2}] $row_height]}]
set column_top [expr {$column_bottom + $column_height}]
for {set k 0} {$k < 4} {incr k} {
  set bottom [expr {$column_top - $partition_height - $k * $partition_step}]
  place_macro -macro_name u_car$k -location [list $column_left $bottom] -orientation R0
}
set column_right [expr {$column_left + $partition_width}]
set middle_channel [expr {$column_top - $partition_height - $partition_step + $channel / 2}]

# SRAMs of the top, pins (west edge) facing the logic that drives them
set east_left [expr {$column_right + $spine_gap}]
set arbiter_width 12.0
set phy_strip $edge_clearance
set fifo_gap 10.0

set schedule {}
set fifos {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend schedule [$inst getName] }
    fakeregfile_128x64 { lappend fifos [$inst getName] }
  }
}
set fifos [lsort $fifos]
if {[llength $schedule] != 1 || [llength $fifos] != 2} {
  error "expected one schedule SRAM and two FIFO macros, found: $schedule $fifos"
}
set schedule_master [[ord::get_db] findMaster fakeram7_256x32]
set schedule_height [microns [$schedule_master getHeight]]
set schedule_left [snap_up [expr {$east_left + $arbiter_width}] $site_width]
set schedule_bottom [snap_down [expr {$middle - $schedule_height / 2}] $row_height]
place_macro -macro_name [lindex $schedule 0] -location [list $schedule_left $schedule_bottom] -orientation R0

set fifo_master [[ord::get_db] findMaster fakeregfile_128x64]
set fifo_width [microns [$fifo_master getWidth]]
set fifo_height [microns [$fifo_master getHeight]]
set fifo_left [snap_down [expr {$core_right - $phy_strip - $fifo_width}] $site_width]
set fifo_bottoms [list \
  [snap_up [expr {$middle + $fifo_gap / 2}] $row_height] \
  [snap_down [expr {$middle - $fifo_gap / 2 - $fifo_height}] $row_height]]
foreach fifo $fifos bottom $fifo_bottoms {
  place_macro -macro_name $fifo -location [list $fifo_left $bottom] -orientation R0
}

# Pins
# Clocks enter at mid-height: core_clk in the middle channel on the west, phy_clk on the east.
set pin_layer M4
set pin_size {0.3 0.024}
place_pin -pin_name core_clk -layer $pin_layer -location [list 0 $middle_channel] -pin_size $pin_size
place_pin -pin_name phy_clk -layer $pin_layer -location [list $die_width $middle] -pin_size $pin_size

# Each carrier's stream and scan pins sit level with the partition pin they feed, so the wire
# across the port strip is straight.
for {set k 0} {$k < 4} {incr k} {
  set partition [$block findInst u_car$k]
  set pairs {}
  foreach port [get_ports car${k}_*] {
    set name [get_full_name $port]
    lappend pairs $name [regsub "^car${k}_" $name s_]
  }
  for {set j 0} {$j < 4} {incr j} {
    set chain [expr {4 * $k + $j}]
    lappend pairs "scan_in\[$chain\]" "scan_in\[$j\]" "scan_out\[$chain\]" "scan_out\[$j\]"
  }
  foreach {port pin} $pairs {
    set box [[$partition findITerm $pin] getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $port -layer $pin_layer -location [list 0 $y] -pin_size $pin_size
  }
}

# Scan enable, core reset and the top's core chains beside core_clk; the phy reset and phy chain
# beside phy_clk; the PHY outputs in bit order along the FIFO macros.
set core_side {scan_en core_rst_n}
for {set chain 16} {$chain < 20} {incr chain} {
  lappend core_side "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set phy_side {phy_rst_n {scan_in[20]} {scan_out[20]}}
set phy_outputs {phy_valid phy_sof}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend phy_outputs "phy_data\[$bit\]"
}
set fifo_span_bottom [lindex $fifo_bottoms 1]
set fifo_span_top [expr {[lindex $fifo_bottoms 0] + $fifo_height}]
set_io_pin_constraint -pin_names $core_side -region left:[expr {$middle_channel - 5}]-[expr {$middle_channel + 5}]
set_io_pin_constraint -pin_names $phy_side -region right:[expr {$middle - 4}]-[expr {$middle + 4}]
set_io_pin_constraint -pin_names $phy_outputs -region right:$fifo_span_bottom-$fifo_span_top
set_io_pin_constraint -pin_names $phy_outputs -group -order
place_pins -hor_layers $pin_layer -ver_layers M5

# Taps and row keep-outs around the macros
set macro_halo 2.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Record of the derived plan
set report [open $build/floorplan.txt w]
puts $report [format "die                %8.3f x %8.3f um" $die_width $die_height]
puts $report [format "core               %8.3f x %8.3f um" $core_width $core_height]
puts $report [format "partition          %8.3f x %8.3f um" $partition_width $partition_height]
puts $report [format "column             %8.3f x %8.3f um at x %.3f" $partition_width $column_height $column_left]
puts $report [format "channels           %8.3f um" $channel]
puts $report [format "spine gap          %8.3f um" [expr {$east_left - $column_right}]]
puts $report [format "east region        %8.3f um" [expr {$core_right - $east_left}]]
puts $report [format "cells (synthesis)  %8.1f um2" $cell_area]
puts $report [format "macros             %8.1f um2" $macro_area]
puts $report [format "partitions         %8.1f um2" $partition_area]
puts $report [format "planned use        %8.1f %%" [expr {100 * $placed_area / ($core_width * $core_height)}]]
foreach inst [concat $partitions $schedule $fifos] {
  set box [[$block findInst $inst] getBBox]
  puts $report [format "%-30s %8.3f %8.3f %8.3f %8.3f %s" $inst [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] [[$block findInst $inst] getOrient]]
}
close $report

write_db $build/2_floorplan.odb

# Top: partition column, SRAMs and pins
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc snap_down {value pitch {offset 0}} {
  return [expr {$offset + floor(($value - $offset) / $pitch + 1e-6) * $pitch}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Placed outline of an instance: left, bottom, right, top
proc box_microns {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Partition column
# Four copies, u_car0 north, centred on the core's height, all R0 so that every stream edge faces the
# west pins and every grant, word and configuration edge faces the spine. The step from one copy to the
# next is whole rows and leaves a channel of at most channel_limit.
if {[instances_of iqp_carrier] ne {u_car0 u_car1 u_car2 u_car3}} {
  utl::error FLW 101 "Expected partitions u_car0 to u_car3, found: [instances_of iqp_carrier]"
}
lassign [master_size iqp_carrier] partition_width partition_height
set partition_step [snap_down [expr {$partition_height + $channel_limit}] $row_height]
set column_height [expr {3 * $partition_step + $partition_height}]
set column_bottom [snap_down [expr {($core_bottom + $core_top - $column_height) / 2}] $row_height $core_bottom]
set column_top [expr {$column_bottom + $column_height}]
set column_left [snap_down [expr {$core_left + $port_strip}] $site_width $core_left]
for {set k 0} {$k < 4} {incr k} {
  set bottom [expr {$column_top - $partition_height - $k * $partition_step}]
  place_macro -macro_name u_car$k -location [list $column_left $bottom] -orientation R0
}

# place_macro puts the partition pins on the routing tracks, so the channels and clearances are taken
# from the placed outlines.
set channels {}
for {set k 0} {$k < 3} {incr k} {
  lappend channels [expr {[lindex [box_microns u_car$k] 1] - [lindex [box_microns u_car[expr {$k + 1}]] 3]}]
}
set north_clearance [expr {$core_top - [lindex [box_microns u_car0] 3]}]
set south_clearance [expr {[lindex [box_microns u_car3] 1] - $core_bottom}]
if {[tcl::mathfunc::max {*}$channels] > $channel_limit} {
  utl::error FLW 102 "A channel between partitions is wider than $channel_limit um: $channels"
}
if {min($north_clearance, $south_clearance) < $macro_edge_rule} {
  utl::error FLW 103 "The partition column leaves less than $macro_edge_rule um to the core's north or south edge."
}
set column_right [lindex [box_microns u_car0] 2]
set middle_channel [expr {([lindex [box_microns u_car1] 1] + [lindex [box_microns u_car2] 3]) / 2}]

# Schedule SRAM
# Beside the slot arbiter, which sits at mid-height against the spine. Its pins (west edge) face the
# arbiter.
set east_left [expr {$column_right + $spine_gap}]
set middle [expr {($core_bottom + $core_top) / 2}]
set schedule [instances_of fakeram7_256x32]
if {[llength $schedule] != 1} {
  utl::error FLW 104 "Expected one schedule SRAM, found: $schedule"
}
lassign [master_size fakeram7_256x32] schedule_width schedule_height
set schedule_left [snap_down [expr {$east_left + $arbiter_width}] $site_width $core_left]
set schedule_bottom [snap_down [expr {$middle - $schedule_height / 2}] $row_height $core_bottom]
place_macro -macro_name $schedule -location [list $schedule_left $schedule_bottom] -orientation R0

# FIFO macros
# One above and one below mid-height, macro_edge_rule in from the east edge, so that phy_out sits between
# them and the PHY pins and phy_clk enters through the gap. g_memory[0] holds frame words 0 and 1, which
# leave on phy_data[63:0], so it goes south under those pins. Pins (west edge) face the FIFO write side.
set fifos [instances_of fakeregfile_128x64]
if {[llength $fifos] != 2} {
  utl::error FLW 105 "Expected two FIFO macros, found: $fifos"
}
lassign [master_size fakeregfile_128x64] fifo_width fifo_height
set fifo_left [snap_down [expr {$core_right - $macro_edge_rule - $fifo_width}] $site_width $core_left]
set fifo_south_bottom [snap_down [expr {$middle - $fifo_gap / 2 - $fifo_height}] $row_height $core_bottom]
set fifo_north_bottom [expr {$fifo_south_bottom + $fifo_height + $fifo_gap}]
lassign $fifos fifo_south fifo_north
place_macro -macro_name $fifo_south -location [list $fifo_left $fifo_south_bottom] -orientation R0
place_macro -macro_name $fifo_north -location [list $fifo_left $fifo_north_bottom] -orientation R0

foreach name [concat [instances_of iqp_carrier] $schedule $fifos] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Hold-buffer strips
# Global placement keeps out of a strip outside the keep-out ring on each pin edge, and hold buffers
# may still be legalized into it: the partitions' east edge, which takes the grant and the
# configuration handshake, and the SRAMs' west edge.
proc keep_hold_strip {name side} {
  global macro_keepout hold_strip
  lassign [box_microns $name] x0 y0 x1 y1
  if {$side eq "east"} {
    set strip_left [expr {$x1 + $macro_keepout}]
  } else {
    set strip_left [expr {$x0 - $macro_keepout - $hold_strip}]
  }
  set strip [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $strip_left] [ord::microns_to_dbu [expr {$y0 - $macro_keepout}]] \
    [ord::microns_to_dbu [expr {$strip_left + $hold_strip}]] [ord::microns_to_dbu [expr {$y1 + $macro_keepout}]]]
  $strip setSoft
}
foreach name [instances_of iqp_carrier] {
  keep_hold_strip $name east
}
foreach name [concat $schedule $fifos] {
  keep_hold_strip $name west
}

# Pins on M4
proc pin_at {name side y} {
  global die_width pin_layer
  set x [expr {$side eq "west" ? 0 : $die_width}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x [snap_down $y 0.048 0.012]] \
    -pin_size {0.240 0.024} -force_to_die_boundary
}
proc spread_pins {side names low high} {
  set step [expr {($high - $low) / max([llength $names] - 1, 1)}]
  set index 0
  foreach name $names {
    pin_at $name $side [expr {$low + $index * $step}]
    incr index
  }
}
proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Carrier streams and partition scan chains: each pin level with the partition pin that it feeds, so the
# wire across the port strip is straight.
for {set k 0} {$k < 4} {incr k} {
  set partition [$block findInst u_car$k]
  set pairs {}
  foreach port [concat [bus car${k}_tdata 0 31] car${k}_tvalid car${k}_tuser car${k}_tlast car${k}_tready] {
    lappend pairs $port [regsub "^car${k}_t" $port s_t]
  }
  for {set j 0} {$j < 4} {incr j} {
    set chain [expr {4 * $k + $j}]
    lappend pairs "scan_in\[$chain\]" "scan_in\[$j\]" "scan_out\[$chain\]" "scan_out\[$j\]"
  }
  foreach {port pin} $pairs {
    set box [[$partition findITerm $pin] getBBox]
    pin_at $port west [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# core_clk enters at mid-height in the middle channel, with the scan enable, the core reset and the top's
# core chains on either side. phy_clk enters at mid-height on the east edge, between the FIFO macros, with
# the phy reset, the phy chain and the valid flags.
pin_at core_clk west $middle_channel
spread_pins west [concat scan_en [bus scan_in 16 17] [bus scan_out 16 17]] \
  [expr {$middle_channel - 5.0}] [expr {$middle_channel - 1.0}]
spread_pins west [concat core_rst_n [bus scan_in 18 19] [bus scan_out 18 19]] \
  [expr {$middle_channel + 1.0}] [expr {$middle_channel + 5.0}]
pin_at phy_clk east $middle
spread_pins east {phy_rst_n scan_in[20] scan_out[20]} [expr {$middle - 4.0}] [expr {$middle - 1.0}]
spread_pins east {phy_valid phy_sof} [expr {$middle + 1.0}] [expr {$middle + 2.0}]

# PHY data in bit order, south to north, each half along the macro that holds it
spread_pins east [bus phy_data 0 63] [expr {$fifo_south_bottom + 1.0}] [expr {$fifo_south_bottom + $fifo_height - 1.0}]
spread_pins east [bus phy_data 64 127] [expr {$fifo_north_bottom + 1.0}] [expr {$fifo_north_bottom + $fifo_height - 1.0}]

# Record of the plan
set report [open $build/reports/2_floorplan_plan.txt w]
puts $report [format "core         %8.3f x %8.3f um" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $report [format "partition    %8.3f x %8.3f um" $partition_width $partition_height]
puts $report [format "channels     %8.3f %8.3f %8.3f um" {*}$channels]
puts $report [format "clearance    %8.3f um north, %8.3f um south" $north_clearance $south_clearance]
puts $report [format "port strip   %8.3f um" [expr {[lindex [box_microns u_car0] 0] - $core_left}]]
puts $report [format "spine gap    %8.3f um" [expr {$east_left - $column_right}]]
puts $report [format "east region  %8.3f um" [expr {$core_right - $east_left}]]
puts $report [format "clock pins   core_clk at y %.3f um, phy_clk at y %.3f um" $middle_channel $middle]
foreach name [concat [instances_of iqp_carrier] $schedule $fifos] {
  puts $report [format "%-42s %8.3f %8.3f %8.3f %8.3f %s" $name {*}[box_microns $name] [[$block findInst $name] getOrient]]
}
close $report

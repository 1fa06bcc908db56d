# Top clock trees: the core_clk trunk and spine, register trees below regional taps, SRAM clock pins
set db [ord::get_db]
set core_net [[$block findBTerm $clock_port] getNet]
set phy_net [[$block findBTerm phy_clk] getNet]
set core_left [[$block getCoreArea] xMin]
set core_bottom [[$block getCoreArea] yMin]
set site [ord::microns_to_dbu $site_width]
set row [ord::microns_to_dbu $row_height]

# A clock buffer clkbuf_ROLE at (x, y) in database units, in the row below that point, driven by the
# net given. Its output net clknet_ROLE is returned. The two names differ because the SPEF readers
# take a net's nodes for the pins of an instance of the same name.
proc clock_buffer {role master_name x y input} {
  global block db core_left core_bottom site row
  set inst [odb::dbInst_create $block [$db findMaster $master_name] clkbuf_$role]
  set x [expr {$core_left + ($x - $core_left) / $site * $site}]
  set y [expr {$core_bottom + ($y - $core_bottom) / $row * $row}]
  set orient R0
  foreach candidate [$block getRows] {
    lassign [$candidate getOrigin] row_x row_y
    if {$row_y == $y} {
      set orient [$candidate getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$role]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Sinks
# SRAM clock pins leave their nets while the trees are built, the partitions' clock pins are driven
# from the spine alone, and the top's registers move to the taps.
set sram_clocks {}
set partition_pins {}
set core_sinks {}
foreach net [list $core_net $phy_net] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] in $blocks} {
      lappend partition_pins $iterm
    } elseif {[$master isBlock]} {
      lappend sram_clocks $iterm
    } elseif {$net eq $core_net} {
      lappend core_sinks $iterm
    }
  }
}
foreach iterm [concat $sram_clocks $partition_pins $core_sinks] {
  $iterm disconnect
}

# Trunk
# core_clk enters at mid-height in the middle channel. One buffer beside the pin drives the channel,
# and the spine root sits at the west side of the gap east of the partition column.
set column_left [tcl::mathfunc::min {*}[lmap iterm $partition_pins {[[$iterm getInst] getBBox] xMin}]]
set column_right [tcl::mathfunc::max {*}[lmap iterm $partition_pins {[[$iterm getInst] getBBox] xMax}]]
set spine_x [expr {$column_right + [ord::microns_to_dbu [expr {$macro_keepout + 0.3}]]}]
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk [clock_buffer trunk $clock_trunk_buffer [expr {$core_left + [ord::microns_to_dbu 0.5]}] $trunk_y $core_net]
set spine [clock_buffer spine $clock_trunk_buffer $spine_x $trunk_y $trunk]

# Spine
# The partitions' clock pins are mid-height on their east edges. The spine splits into a north and a
# south branch, each halfway between its two partitions' pins, so that every pin is reached through the
# same buffers and the same length of wire.
set pins_by_height [lsort -integer -decreasing -index 1 [lmap iterm $partition_pins {
  list $iterm [lindex [$iterm getAvgXY] 2]
}]]
set blocks_net [clock_buffer blocks $clock_trunk_buffer $spine_x [expr {$trunk_y + $row}] $spine]
set half [expr {[llength $pins_by_height] / 2}]
foreach branch {north south} group [list [lrange $pins_by_height 0 [expr {$half - 1}]] [lrange $pins_by_height $half end]] {
  set branch_y [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
  set branch_net [clock_buffer $branch $clock_trunk_buffer $spine_x $branch_y $blocks_net]
  foreach entry $group {
    lassign $entry iterm pin_y
    set name [[$iterm getInst] getName]
    set pin_net [clock_buffer $name $clock_trunk_buffer $spine_x $pin_y $branch_net]
    $iterm connect $pin_net
  }
}

# Register taps
# Each register is clocked from a tap near it: the registers in the east region between the two middle
# partitions' pins from the spine root, those west of the column from the trunk, those in a channel
# from the spine at that channel, and the rest from the spine at the nearest partition's pin. The taps
# are balanced below, so that scattered spare flops do not stretch one tree across the die.
set middle_high [lindex $pins_by_height [expr {$half - 1}] 1]
set middle_low [lindex $pins_by_height $half 1]
set tap_x [expr {$spine_x + [ord::microns_to_dbu 2.0]}]
set taps [dict create \
  registers_middle [list $tap_x $trunk_y $spine] \
  registers_west [list [expr {$core_left + [ord::microns_to_dbu 2.5]}] $trunk_y $trunk]]
foreach entry $pins_by_height {
  lassign $entry iterm pin_y
  set name [[$iterm getInst] getName]
  dict set taps registers_$name [list $tap_x $pin_y [[[$block findInst clkbuf_$name] findITerm A] getNet]]
}

# The channels between partitions hold spare flops too. Each channel gets a tap on the spine at its
# height, fed by the nearest spine buffer.
set spans [lsort -integer -index 0 [lmap iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  list [$box yMin] [$box yMax]
}]]
set channels {}
for {set k 0} {$k < [llength $spans] - 1} {incr k} {
  set channel_y [expr {([lindex $spans $k 1] + [lindex $spans [expr {$k + 1}] 0]) / 2}]
  set nearest [lindex [lsort -integer -index 1 [lmap role {spine north south} {
    list $role [expr {abs([lindex [[$block findInst clkbuf_$role] getLocation] 1] - $channel_y)}]
  }]] 0 0]
  dict set taps registers_channel_$k [list $tap_x $channel_y [$block findNet clknet_$nearest]]
  lappend channels [list registers_channel_$k $channel_y]
}
set column_low [lindex $spans 0 0]
set column_high [lindex $spans end 1]

set tap_sinks {}
foreach iterm $core_sinks {
  lassign [[$iterm getInst] getLocation] x y
  if {$x < $column_left} {
    set tap registers_west
  } elseif {$x > $column_right && $y >= $middle_low && $y <= $middle_high} {
    set tap registers_middle
  } elseif {$x <= $column_right && $y > $column_low && $y < $column_high} {
    set tap [lindex [lsort -integer -index 1 [lmap channel $channels {
      list [lindex $channel 0] [expr {abs([lindex $channel 1] - $y)}]
    }]] 0 0]
  } else {
    set nearest [lindex [lsort -integer -index 1 [lmap entry $pins_by_height {
      list [lindex $entry 0] [expr {abs([lindex $entry 1] - $y)}]
    }]] 0 0]
    set tap registers_[[$nearest getInst] getName]
  }
  dict lappend tap_sinks $tap $iterm
}
set tap_nets {}
set register_group {}
dict for {tap sinks} $tap_sinks {
  lassign [dict get $taps $tap] x y input

  # The tree builder moves a tap to the middle of its registers, so a feed buffer stays at the tap's
  # point on the spine or trunk, and the wire that the trunk's other loads share stays short.
  set feed [clock_buffer feed_$tap $clock_trunk_buffer $x $y $input]
  set net [clock_buffer $tap $clock_trunk_buffer $x $y $feed]
  foreach iterm $sinks {
    $iterm connect $net
    dict set register_group [[$iterm getInst] getName] $tap
  }
  lappend tap_nets [$net getName]
  utl::info FLW 133 "Clock: [llength $sinks] registers on $tap"
}

clock_tree_synthesis -clk_nets [list clknet_registers_middle [$phy_net getName]] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load

# Scattered taps
# The tree builder joins the few, scattered registers of the other taps with long leaf wires (a spare
# flop in a channel saw 200 ps of clock slew), so each of these taps gets a tree of its own. Its
# registers are halved along the longer side of their box, level by level, with a buffer at the
# register nearest the middle of each half, down to one register a leaf. Every leaf of a tap sits at
# the same depth, and a single register takes the remaining levels as a short chain.
proc split_sinks {tap role sinks input depth} {
  global clock_sparse_buffer clock_trunk_buffer sparse_leaves
  set points [lmap iterm $sinks {concat $iterm [[$iterm getInst] getLocation]}]
  set middle_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
  set nearest [lindex [lsort -integer -index 3 [lmap point $points {
    list {*}$point [expr {abs([lindex $point 1] - $middle_x) + abs([lindex $point 2] - $middle_y)}]
  }]] 0]
  set master [expr {$depth == 0 ? $clock_sparse_buffer : $clock_trunk_buffer}]
  set net [clock_buffer $role $master [lindex $nearest 1] [lindex $nearest 2] $input]
  if {$depth == 0} {
    foreach iterm $sinks {
      $iterm connect $net
      lappend sparse_leaves [list $tap $role [[$iterm getInst] getName]]
    }
    return
  }
  if {[llength $sinks] == 1} {
    split_sinks $tap ${role}_0 $sinks $net [expr {$depth - 1}]
    return
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $ordered] / 2}]
  split_sinks $tap ${role}_0 [lrange $ordered 0 [expr {$half - 1}]] $net [expr {$depth - 1}]
  split_sinks $tap ${role}_1 [lrange $ordered $half end] $net [expr {$depth - 1}]
}

set sparse_leaves {}

foreach tap [dict keys $tap_sinks] {
  if {$tap eq "registers_middle"} continue
  set sinks [dict get $tap_sinks $tap]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set depth [expr {int(ceil(log([llength $sinks]) / log(2)))}]
  split_sinks $tap ${tap}_tree $sinks [$block findNet clknet_$tap] $depth
}

# SRAM clock pins
# Each gets a copy of the nearest leaf buffer of its own clock, driven from that buffer's input net, so
# that it is clocked with the registers around it. A leaf here drives registers only, because the
# builder also hangs a few registers on buffers higher up.
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      set leaf 0
    }
  }
  if {$leaf} {
    dict set leaves [clock_port_of $inst] [[$driver getInst] getName] [$driver getInst]
  }
}

set index 0
foreach iterm $sram_clocks {
  set pin_name [[$iterm getMTerm] getName]
  set clock [expr {$pin_name eq "rclk" ? "phy_clk" : $clock_port}]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e12
  foreach buffer [dict values [dict get $leaves $clock]] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }
  set box [[$iterm getInst] getBBox]
  set master [$nearest getMaster]
  set ring [ord::microns_to_dbu [expr {$macro_keepout + 0.5}]]
  set copy_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $ring - [$master getWidth] : [$box xMax] + $ring}]
  set net [clock_buffer macro_$index [$master getName] $copy_x $y [[$nearest findITerm A] getNet]]
  $iterm connect $net
  utl::info FLW 130 "Clock: [[$iterm getInst] getName]/$pin_name on clkbuf_macro_$index, a copy of\
    [$nearest getName] [format %.1f [ord::dbu_to_microns $best]] um away"
  incr index
}

# Balance
# The partitions' flops are clocked their own tree's insertion delay after their pins, which their
# slow view gives as a range. Every tap's registers are brought to the middle of that range by delay
# buffers ahead of the tap. If the middle registers come late, the partition branches are delayed
# instead, before the other taps are balanced.
set handle [open $block_views/[lindex $blocks 0]_SS.lib]
set view [read $handle]
close $handle
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> partition_early
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> partition_late
set partition_latency [expr {($partition_early + $partition_late) / 2}]

# Mean of the early and late rising arrival at a pin at the slow corner (ps)
proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ss } [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Mean slow arrival at each register and SRAM, by instance name (ps)
proc register_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [slow_arrival $pin]
  }
  return $arrivals
}

# The partitions' mean flop arrival, and how much earlier each tap's registers are clocked (ps)
proc balance_errors {} {
  global partition_pins partition_latency register_group
  set arrivals [register_arrivals]
  set total 0.0
  foreach iterm $partition_pins {
    set total [expr {$total + [slow_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]}]
  }
  set target [expr {$total / [llength $partition_pins] + $partition_latency}]
  set times {}
  dict for {name tap} $register_group {
    dict lappend times $tap [dict get $arrivals $name]
  }
  set errors {}
  dict for {tap values} $times {
    dict set errors $tap [expr {$target - [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list $target $errors]
}

# One delay buffer ahead of a clock buffer's input
proc delay_ahead {role} {
  global block clock_delay_buffer delay_count
  set inst [$block findInst clkbuf_$role]
  lassign [$inst getLocation] x y
  set input [[$inst findITerm A] getNet]
  set net [clock_buffer delay_$delay_count $clock_delay_buffer [expr {$x + [ord::microns_to_dbu 1.0]}] $y $input]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $net
  incr delay_count
}

set_propagated_clock [all_clocks]
set delay_count 0

# The leaves of each scattered tap first, each brought up to the tap's latest leaf. The second round
# takes the delay per buffer from the first.
set step 30.0
for {set round 0} {$round < 2} {incr round} {
  set arrivals [register_arrivals]
  set latest {}
  foreach leaf $sparse_leaves {
    lassign $leaf tap role name
    dict set latest $tap [expr {max([dict get $arrivals $name], [expr {[dict exists $latest $tap] ? [dict get $latest $tap] : 0}])}]
  }
  set added 0
  set gained 0.0
  foreach leaf $sparse_leaves {
    lassign $leaf tap role name
    set count [expr {int(round(([dict get $latest $tap] - [dict get $arrivals $name]) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      delay_ahead $role
    }
    incr added $count
  }
  if {$added == 0} break
  set after [register_arrivals]
  foreach leaf $sparse_leaves {
    lassign $leaf tap role name
    set gained [expr {$gained + [dict get $after $name] - [dict get $arrivals $name]}]
  }
  set step [expr {max(5.0, $gained / $added)}]
}

# Then every tap's mean
set step 25.0
lassign [balance_errors] target errors
while {[dict get $errors registers_middle] < -$step / 2 && $delay_count < 10} {
  delay_ahead blocks
  lassign [balance_errors] target errors
}
foreach tap [concat registers_middle [lsearch -all -inline -not [dict keys $errors] registers_middle]] {
  set added 0
  while {[dict get $errors $tap] > $step / 2 && $added < 20} {
    set before [dict get $errors $tap]
    delay_ahead $tap
    incr added
    lassign [balance_errors] target errors
    set step [expr {max(5.0, $before - [dict get $errors $tap])}]
  }
}
dict for {tap error} $errors {
  utl::info FLW 131 [format "Clock: %s %.1f ps from the partitions' flops at %.1f ps (SS)" $tap [expr {-$error}] $target]
}
utl::info FLW 132 "Clock: $delay_count delay buffers"

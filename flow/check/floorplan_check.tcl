# Floorplan and scan targets, held against a placed checkpoint and the level's settings
source [file dirname [info script]]/../common/open.tcl

set checkpoint $::env(CHECKPOINT)
read_db [expr {[file exists $checkpoint] ? $checkpoint : "$build/$checkpoint"}]
set block [ord::get_db_block]
set stage [file rootname [file tail $checkpoint]]

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set macro_insts {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macro_insts $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

# Settings against the locked limits
set limits_file signoff/$design.limits.toml
set handle [open $limits_file]
set limits [read $handle]
close $handle
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
verdict routing_layers [expr {$max_routing_layer eq $limit_layer && $min_routing_layer eq "M2"}] \
  "flow routes $min_routing_layer-$max_routing_layer, limit $limit_layer"
verdict supply_layer [expr {$top_supply_layer eq $limit_supply_layer}] \
  "flow puts supply pins on $top_supply_layer, limit $limit_supply_layer"

# Utilization: standard cells with taps, ties and spares (no filler or decap) and macros, over the core
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {![dict exists $utilization_band $stage]} {
  utl::error FLW 60 "The level's settings give no utilization band for $stage."
}
lassign [dict get $utilization_band $stage] low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), band %s-%s%% at %s, target %s%%" \
    $utilization $cell_area $macro_area $core_area $low $high $stage $utilization_target]
verdict placed [expr {$unplaced == 0}] "$unplaced instances not placed"

# Macros: inside the core, on the grid, apart, flush with an edge or far enough from it. A gap lower
# than one row holds no row, so it counts as flush (macros move by under a track onto the M4 pin tracks).
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set macro_boxes {}
foreach inst $macro_insts {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
  set sites [expr {($x0 - $core_x0) / $site_width}]
  set on_grid [expr {abs($sites - round($sites)) < 0.001 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set gaps [list [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}] [expr {$core_x1 - $x1}] [expr {$core_y1 - $y1}]]
  set edge_ok 1
  foreach gap $gaps {
    if {$gap >= $row_height && $gap < $macro_edge_rule} {
      set edge_ok 0
    }
  }
  set apart 1
  foreach other $macro_boxes {
    if {[overlaps $box [lindex $other 1]]} {
      set apart 0
    }
  }
  lappend macro_boxes [list $name $box]
  verdict macro_legal [expr {$inside && $on_grid && $apart}] "$name at [format {%.3f %.3f} $x0 $y0], [$inst getPlacementStatus]"
  verdict macro_edges $edge_ok "$name gaps west south east north [format {%.2f %.2f %.2f %.2f} {*}$gaps], rule 0 or >= $macro_edge_rule"

  # Pin edge: the side of the macro where its signal pins lie
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found px py
    if {$found} {
      lappend pin_x [um $px]
    }
  }
  set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set side [expr {$mean_x < ($x0 + $x1) / 2 ? "west" : "east"}]
  set wanted [dict get $macro_pin_sides [[$inst getMaster] getName]]
  verdict macro_orientation [expr {$side eq $wanted}] "$name [$inst getOrient], pins face $side, wanted $wanted"

  # Keep-out ring free of cells, and a hold-buffer strip on the pin edge
  lassign [list [expr {$x0 - $macro_keepout}] [expr {$y0 - $macro_keepout}] [expr {$x1 + $macro_keepout}] [expr {$y1 + $macro_keepout}]] kx0 ky0 kx1 ky1
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set cell_box [box_um [$cell getBBox]]
    if {[overlaps $cell_box [list $kx0 $ky0 $kx1 $ky1]]} {
      incr intruders
    }
  }
  verdict macro_keepout [expr {$intruders == 0}] "$name: $intruders cells inside its $macro_keepout um keep-out"
  set strip 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    if {![$blockage isSoft] || $by1 <= $y0 || $by0 >= $y1} continue
    if {$wanted eq "west" && abs($bx1 - $kx0) < 0.01 && $bx1 - $bx0 >= $hold_strip - 0.01} {
      set strip 1
    }
    if {$wanted eq "east" && abs($bx0 - $kx1) < 0.01 && $bx1 - $bx0 >= $hold_strip - 0.01} {
      set strip 1
    }
  }
  verdict macro_halo $strip "$name: hold-buffer strip of $hold_strip um on its $wanted edge"
}

# Pins: each port on its edge and layer, the clock at mid-height
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name (no pin shape)"
    continue
  }
  set pin_box [[lindex $bpins 0] getBBox]
  lassign [box_um $pin_box] px0 py0 px1 py1
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set side [expr {$px0 <= $die_x0 + 0.001 ? "west" : $px1 >= $die_x1 - 0.001 ? "east" : $py0 <= $die_y0 + 0.001 ? "south" : "north"}]
  if {$side ne $wanted || $layer ne $pin_layer} {
    lappend misplaced "$name ($side, $layer; wanted $wanted, $pin_layer)"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] ports off their edge or layer [lrange $misplaced 0 4]"

# The clock pin's edge is the one that pin_sides gives it.
set clock_side ""
dict for {side patterns} $pin_sides {
  foreach pattern $patterns {
    if {[string match $pattern $clock_port]} {
      set clock_side $side
    }
  }
}
set clock_pin [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set clock_y [expr {([um [$clock_pin yMin]] + [um [$clock_pin yMax]]) / 2}]
set middle [expr {($die_y0 + $die_y1) / 2}]
set on_edge [expr {$clock_side eq "east" ? [um [$clock_pin xMax]] >= $die_x1 - 0.001 : \
  $clock_side eq "west" ? [um [$clock_pin xMin]] <= $die_x0 + 0.001 : 0}]
verdict clock_pin [expr {abs($clock_y - $middle) <= 1.0 && $on_edge}] \
  [format "%s on the %s edge at y = %.2f um, mid-height %.2f um" $clock_port $clock_side $clock_y $middle]

# Supplies: every supply pin on its net, supply pins of the block on the top supply layer
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
    }
  }
}
verdict supply_pins [expr {$floating == 0}] "$floating supply pins of cells and macros off their net"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict supply_block_pins [expr {$layers eq [list $top_supply_layer]}] "$name pins on {$layers}"
}

# Scan: every flop a scan flop unless it has an asynchronous set or reset, and every scan flop on
# exactly one chain from scan_in[j] to scan_out[j], inside one clock domain
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $scan_flop} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFFHQN* $master_name] || [string match DFFLQN* $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
verdict scan_flops [expr {[llength $plain_flops] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops without a reset pin"

# The scan flops and chain ends that a net reaches through buffers alone
proc chain_sinks {net} {
  global scan_flop
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $scan_flop && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* $master_name] || [string match HB* $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_sinks [$output getNet]]
        }
      }
    }
  }
  return $found
}

set chain_count 0
set lengths {}
dict for {domain chains} $scan_domains {
  dict set lengths $domain {}
  foreach chain $chains {
    incr chain_count
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set out_port "$scan_out_port\[$chain\]"
    set length 0
    set first ""
    set last ""
    set foreign 0
    set ok 1
    while {1} {
      if {$net eq "NULL"} {
        set ok 0
        break
      }
      set sinks [chain_sinks $net]
      set flops [lsearch -all -inline -index 0 $sinks flop]
      if {[lsearch -exact -index 1 $sinks $out_port] >= 0} {
        set ok [expr {$length > 0 && [llength $flops] == 0}]
        break
      }
      if {[llength $flops] != 1} {
        set ok 0
        break
      }
      set next [lindex $flops 0 1]
      if {[dict get $scan_flops [$next getName]] != 0} {
        set ok 0
        break
      }
      dict set scan_flops [$next getName] [expr {$chain + 1}]
      if {$length == 0} {
        set first [$next getName]
      }
      set last [$next getName]
      if {[clock_port_of $next] ne $domain} {
        incr foreign
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    dict lappend lengths $domain $length
    verdict scan_chain [expr {$ok && $foreign == 0}] \
      "chain $chain on $domain: $length flops, $scan_in_port\[$chain\] to $out_port, $foreign flops of another domain"
    verdict scan_ends [expr {![string match *.stage1* $first] && ![string match *.stage1* $last]}] \
      "chain $chain from $first to $last, neither a synchronizer's first stage"
  }
}
set orphans 0
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    incr orphans
  }
}
verdict scan_chain_count [expr {$chain_count == $scan_chains}] "$chain_count chains, wanted $scan_chains"
verdict scan_coverage [expr {$orphans == 0}] "$orphans scan flops on no chain"

# Chains of one clock domain are balanced to a flop. Domains differ in size, so they are not compared.
dict for {domain domain_lengths} $lengths {
  verdict scan_balance [expr {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] <= 1}] \
    "chain lengths on $domain: $domain_lengths"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures of the checks above"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"

# Spare-cell share, reach and map of one checkpoint
source [file dirname [info script]]/../common/open.tcl

set checkpoint $::env(CHECKPOINT)
read_db [expr {[file exists $checkpoint] ? $checkpoint : "$build/$checkpoint"}]
set block [ord::get_db_block]
set stage [file rootname [file tail $checkpoint]]
set spare_map [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : "$build/reports/${stage}_spares.tsv"}]

set share_limit 3.0
set reach_limit 20.0
set gates_wanted 4

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# A spare is used once its output drives a pin or its flop's D comes from anything but a tie cell.
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && $pin ne "QN"} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 1
        }
      }
      if {[llength [$net getBTerms]]} {
        return 1
      }
    }
    if {$pin eq "D"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Cells by kind
set cell_area 0.0
set spare_area 0.0
set logic {}
set map {}
set free_flops {}
set free_gates {}
set used_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match TIE* [$master getName]]} {
    set spare_area [expr {$spare_area + $area}]
    set used [spare_used $inst]
    incr used_count $used
    lappend map [list $name [$master getName] $x $y [expr {$used ? "used" : "free"}]]
    if {!$used} {
      if {[$master isSequential]} {
        lappend free_flops [list $x $y]
      } else {
        lappend free_gates [list $x $y]
      }
    }
  } elseif {$type eq "CORE" && ![string match spare_* $name]} {
    lappend logic [list $name $x $y]
  }
}

# Spare-cell map
set handle [open $spare_map w]
puts $handle "name\tmaster\tx_um\ty_um\tstate"
foreach entry [lsort -index 0 -dictionary $map] {
  lassign $entry name master x y state
  puts $handle [format "%s\t%s\t%.3f\t%.3f\t%s" $name $master $x $y $state]
}
close $handle

# Free spares in bins of the reach, so that each cell looks at its own bin and the eight around it
proc bin_key {x y} {
  global reach_limit
  return "[expr {int(floor($x / $reach_limit))}],[expr {int(floor($y / $reach_limit))}]"
}
foreach kind {flops gates} {
  set bins_$kind {}
  foreach point [set free_$kind] {
    dict lappend bins_$kind [bin_key {*}$point] $point
  }
}
proc nearby {bins x y} {
  global reach_limit
  set bx [expr {int(floor($x / $reach_limit))}]
  set by [expr {int(floor($y / $reach_limit))}]
  set distances {}
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$bx + $i}],[expr {$by + $j}]"
      if {![dict exists $bins $key]} continue
      foreach point [dict get $bins $key] {
        lappend distances [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      }
    }
  }
  return [lsort -real $distances]
}

# Reach, as Manhattan distance between cell centres
set worst_flop 0.0
set worst_gates 0.0
set worst_flop_cell ""
set worst_gates_cell ""
set missed 0
foreach entry $logic {
  lassign $entry name x y
  set flop [lindex [nearby $bins_flops $x $y] 0]
  set gate [lindex [nearby $bins_gates $x $y] [expr {$gates_wanted - 1}]]
  set flop [expr {$flop eq "" ? 1e9 : $flop}]
  set gate [expr {$gate eq "" ? 1e9 : $gate}]
  if {$flop > $worst_flop} {
    set worst_flop $flop
    set worst_flop_cell $name
  }
  if {$gate > $worst_gates} {
    set worst_gates $gate
    set worst_gates_cell $name
  }
  if {$flop > $reach_limit || $gate > $reach_limit} {
    incr missed
  }
}

set share [expr {100.0 * $spare_area / $cell_area}]
set share_ok [expr {$share >= $share_limit}]
set reach_ok [expr {$missed == 0 && [llength $logic] > 0}]
puts [format "%-5s spare_share   %.2f%% of %.1f um2 of standard cells (%.1f um2 spare), limit %.1f%%" \
  [expr {$share_ok ? "PASS" : "FAIL"}] $share $cell_area $spare_area $share_limit]
puts [format "%-5s spare_reach   %d of %d logic cells without a free spare flop and %d free spare gates within %.0f um" \
  [expr {$reach_ok ? "PASS" : "FAIL"}] $missed [llength $logic] $gates_wanted $reach_limit]
proc distance_text {distance} {
  return [expr {$distance > 1e8 ? "none within $::reach_limit um" : [format "%.1f um" $distance]}]
}
puts "      worst flop distance [distance_text $worst_flop] ($worst_flop_cell),\
  worst fourth gate [distance_text $worst_gates] ($worst_gates_cell)"
set flop_count [llength [lsearch -all -index 1 -glob $map SDF*]]
puts [format "      %d spare flops and %d spare gates, %d used; map in %s" \
  $flop_count [expr {[llength $map] - $flop_count}] $used_count $spare_map]

if {!($share_ok && $reach_ok)} {
  puts "SPARES CHECK FAILED"
  exit 1
}
puts "SPARES CHECK PASSED"

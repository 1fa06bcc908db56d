# Spare clusters on a regular grid after global placement: a scan flop, spare_gates and a tie cell
set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster [lindex $tie_low 0]]
set flop_master [$db findMaster $scan_flop]
set clock_net [[$block findBTerm $clock_port] getNet]
set enable_net [[$block findBTerm $scan_enable] getNet]

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Keep-outs: macros with their ring, and every placement blockage
set keep_out {}
set ring [ord::microns_to_dbu $macro_keepout]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
      [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A grid point inside a keep-out moves just past the nearest edge that leaves it in the core, so that
# the cells around macros keep their clusters. Units are database units.
proc free_point {x y margin_x margin_y} {
  global keep_out core
  for {set round 0} {$round < 4} {incr round} {
    set inside ""
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    set best ""
    foreach candidate [list [list [expr {$x0 - $margin_x}] $y] [list [expr {$x1 + $margin_x}] $y] \
        [list $x [expr {$y0 - $margin_y}]] [list $x [expr {$y1 + $margin_y}]]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $cx $cy $distance]
      }
    }
    if {$best eq ""} {
      return ""
    }
    lassign $best x y
  }
  return ""
}

set cluster_area [master_area $flop_master]
foreach name $spare_gates {
  set cluster_area [expr {$cluster_area + [master_area [$db findMaster $name]]}]
}

# A level without its own pitch gets one for 3.5% of its cell area, capped at 14 um so that every cell
# keeps a cluster well within 20 um.
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
if {![info exists spare_pitch]} {
  set spare_share 0.035
  set clusters [expr {ceil($spare_share * $cell_area / $cluster_area)}]
  set spare_pitch [expr {min(14.0, sqrt($core_width * $core_height / $clusters))}]
  utl::warn FLW 40 "Spares: no spare_pitch for this level, [format %.1f $spare_pitch] um from a share of $spare_share."
}

# A tied cluster of cells in one row from (x, y); the first cell of the list starts there.
proc place_cluster {prefix x y masters} {
  global block db tie_master tie_low flop_master clock_net enable_net untouchable
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  # The net must not share the tie cell's name, or the SPEF readers take its nodes for the cell's pins.
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm [lindex $tie_low 1]] connect $tie_net

  set cells {}
  set index 0
  set flops 0
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq $flop_master} {
      # A grid cluster has one flop; a focus cluster may hold several, numbered from the second.
      set inst [odb::dbInst_create $block $master ${prefix}_flop[expr {$flops ? $flops : ""}]]
      incr flops
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
      [$inst findITerm D] connect $tie_net
    } else {
      set inst [odb::dbInst_create $block $master ${prefix}_g$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend untouchable $inst
      incr index
    }
    lappend cells $inst
  }
  lappend cells $tie
  lappend untouchable $tie
  $tie_net setDoNotTouch 1

  set left [ord::microns_to_dbu $x]
  set row [ord::microns_to_dbu $y]
  foreach inst $cells {
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
    set left [expr {$left + [[$inst getMaster] getWidth]}]
  }
}

# Grid: points at the centres of equal tiles of about spare_pitch, each cluster centred on its point
set columns [expr {max(1, round($core_width / $spare_pitch))}]
set rows [expr {max(1, round($core_height / $spare_pitch))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $rows}]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set cluster_width 0.0
foreach name [concat [list $scan_flop] $spare_gates [lindex $tie_low 0]] {
  set cluster_width [expr {$cluster_width + [ord::dbu_to_microns [[$db findMaster $name] getWidth]]}]
}

# A level whose own logic is sparse beside hardened blocks (spare_tiles occupied) gets a cluster only in
# the tiles that hold some of that logic after global placement.
set occupied {}
if {[info exists spare_tiles] && $spare_tiles eq "occupied"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set column [expr {int(([ord::dbu_to_microns $x] - $core_left) / $step_x)}]
    set row [expr {int(([ord::dbu_to_microns $y] - $core_bottom) / $step_y)}]
    dict set occupied $column,$row 1
  }

  # Each port gets a buffer beside its pin later in this stage.
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set column [expr {min($columns - 1, int(([ord::dbu_to_microns [$box xMin]] - $core_left) / $step_x))}]
    set row [expr {min($rows - 1, int(([ord::dbu_to_microns [$box yMin]] - $core_bottom) / $step_y))}]
    dict set occupied [expr {max(0, $column)}],[expr {max(0, $row)}] 1
  }

  # The gaps between hardened blocks, and between a block and a core edge that holds pins, carry the
  # level's long nets and their buffers, so the tiles along each gap's centre line count as occupied
  # too. The core's edges enter as boxes just outside it.
  set edges [dict create \
    west [list [expr {[$core xMin] - 1}] [$core yMin] [$core xMin] [$core yMax]] \
    east [list [$core xMax] [$core yMin] [expr {[$core xMax] + 1}] [$core yMax]] \
    south [list [$core xMin] [expr {[$core yMin] - 1}] [$core xMax] [$core yMin]] \
    north [list [$core xMin] [$core yMax] [$core xMax] [expr {[$core yMax] + 1}]]]
  set boxes [lmap side [dict keys $pin_sides] {dict get $edges $side}]
  foreach inst [$block getInsts] {
    if {[info exists blocks] && [[$inst getMaster] getName] in $blocks} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set limit [ord::microns_to_dbu $spare_pitch]
  foreach near $boxes {
    lassign $near near_x0 near_y0 near_x1 near_y1
    foreach far $boxes {
      lassign $far far_x0 far_y0 far_x1 far_y1
      set points {}
      if {$far_y0 > $near_y1 && $far_y0 - $near_y1 <= $limit && max($near_x0, $far_x0) < min($near_x1, $far_x1)} {
        set y [expr {($near_y1 + $far_y0) / 2}]
        for {set x [expr {max($near_x0, $far_x0)}]} {$x < min($near_x1, $far_x1)} {incr x [expr {$limit / 2}]} {
          lappend points [list $x $y]
        }
      } elseif {$far_x0 > $near_x1 && $far_x0 - $near_x1 <= $limit && max($near_y0, $far_y0) < min($near_y1, $far_y1)} {
        set x [expr {($near_x1 + $far_x0) / 2}]
        for {set y [expr {max($near_y0, $far_y0)}]} {$y < min($near_y1, $far_y1)} {incr y [expr {$limit / 2}]} {
          lappend points [list $x $y]
        }
      }
      foreach point $points {
        lassign $point x y
        set column [expr {int(([ord::dbu_to_microns $x] - $core_left) / $step_x)}]
        set row [expr {int(([ord::dbu_to_microns $y] - $core_bottom) / $step_y)}]
        dict set occupied $column,$row 1
      }
    }
  }
}

set margin_x [ord::microns_to_dbu [expr {$cluster_width / 2 + 0.5}]]
set margin_y [ord::microns_to_dbu 0.5]
set clusters 0
set moved 0
set untouchable {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {[dict size $occupied] && ![dict exists $occupied $column,$row]} continue
    set x [ord::microns_to_dbu [expr {$core_left + ($column + 0.5) * $step_x}]]
    set y [ord::microns_to_dbu [expr {$core_bottom + ($row + 0.5) * $step_y}]]
    set point [free_point $x $y $margin_x $margin_y]
    if {$point eq ""} {
      utl::warn FLW 44 "Spares: no room for the cluster of grid point $column $row."
      continue
    }
    if {$point ne [list $x $y]} {
      incr moved
    }
    lassign $point x y
    set x [expr {[ord::dbu_to_microns $x] - $cluster_width / 2}]
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + floor(([ord::dbu_to_microns $y] - $core_bottom) / $row_height) * $row_height}]
    place_cluster spare_${column}_$row $x $y [concat [list $scan_flop] $spare_gates]
    incr clusters
  }
}

# Extra gates beside named registers, for a planned change that needs more of a kind than the grid
# leaves near them. The gates go at the registers' centre. Names are matched without the escapes
# that the database keeps before brackets.
set focus_index 0
if {[info exists spare_focus]} {
  foreach {pattern masters} $spare_focus {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      utl::error FLW 41 "Spares: no instance matches $pattern."
    }
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
    place_cluster spare_focus$focus_index $x $y $masters
    utl::info FLW 42 "Spares: [llength $masters] gates beside $pattern at [format {%.1f %.1f} $x $y] um."
    incr focus_index
  }
}

# Gates and ties are dont_touch so that repair leaves them alone. Flops are not, because the tree builder
# stops on a dont_touch sink (ODB-0370). Supplies go first, because global_connect skips a dont_touch
# cell (ODB-0383).
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

utl::info FLW 43 [format "Spares: %d clusters on a %.2f x %.2f um grid (%d moved out of keep-outs), %.1f um2 each." \
  $clusters $step_x $step_y $moved $cluster_area]

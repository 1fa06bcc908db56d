# Carrier partition: macros and pins
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc snap {value pitch {offset 0}} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# A hard blockage over each macro and its keep-out ring, where tapcell also cuts the rows
proc keep_out {name} {
  global macro_keepout
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set ring [ord::microns_to_dbu $macro_keepout]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
    [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]
}

# Global placement keeps out of this strip, and hold buffers may still be legalized into it.
proc hold_strip {x_low y_low x_high y_high} {
  set strip [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
    [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]]
  $strip setSoft
}

# A macro's pin edge goes midway between two pairs of M5 straps. The straps' via stacks from the M2
# rails come every row, and beside the pins they left the router no way out on M4 (DRT-0255).
proc strap_gap {x} {
  global core_left strap_pitch strap_offset site_width
  set first [expr {$core_left + $strap_offset + 0.096 + $strap_pitch / 2}]
  return [snap [expr {$first + round(($x - $first) / $strap_pitch) * $strap_pitch}] $site_width $core_left]
}

# A macro's pins are M4 bars on one edge. Their centres must lie on M4 tracks, or the router finds no
# access to them (DRT-0419), so the macro moves by less than one track, away from the core edge.
proc on_m4_tracks {master y direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set origin [lindex [$grid getGridY] 0]
  set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set y_dbu [ord::microns_to_dbu $y]
  set off_track [expr {($y_dbu + $centre - $origin) % $pitch}]
  if {$off_track == 0} {
    return $y
  }
  if {$direction eq "down"} {
    return [ord::dbu_to_microns [expr {$y_dbu - $off_track}]]
  }
  return [ord::dbu_to_microns [expr {$y_dbu + $pitch - $off_track}]]
}

# Coefficient SRAM: flush with the north edge, centred over the multiply array. Its pins (west edge,
# unmirrored) face the configuration writes and the FIR's read address.
set coef_master [[ord::get_db] findMaster fakeram7_128x64]
set coef_width [ord::dbu_to_microns [$coef_master getWidth]]
set coef_height [ord::dbu_to_microns [$coef_master getHeight]]
set coef_x [strap_gap [expr {($core_left + $core_right - $coef_width) / 2}]]
set coef_y [on_m4_tracks $coef_master [expr {$core_top - $coef_height}] down]
set coef [lindex [instances_of fakeram7_128x64] 0]
place_macro -macro_name $coef -location [list $coef_x $coef_y] -orientation R0 -exact
hold_strip [expr {$coef_x - $macro_keepout - $hold_strip}] [expr {$coef_y - $macro_keepout}] \
  [expr {$coef_x - $macro_keepout}] $core_top

# Block FIFO banks: flush with the north and south edges, 15 um in from the east edge, mirrored so
# that their pins face the prefetch queue and the east pins in that strip. Bank 0 goes north.
set fifo_master [[ord::get_db] findMaster fakeregfile_128x64]
set fifo_width [ord::dbu_to_microns [$fifo_master getWidth]]
set fifo_height [ord::dbu_to_microns [$fifo_master getHeight]]
set east_strip 15.0
set fifo_x [snap [expr {[strap_gap [expr {$core_right - $east_strip - $strap_pitch / 2}]] - $fifo_width}] $site_width $core_left]
lassign [instances_of fakeregfile_128x64] fifo_north fifo_south
set fifo_north_y [on_m4_tracks $fifo_master [expr {$core_top - $fifo_height}] down]
set fifo_south_y [on_m4_tracks $fifo_master $core_bottom up]
place_macro -macro_name $fifo_north -location [list $fifo_x $fifo_north_y] -orientation MY -exact
place_macro -macro_name $fifo_south -location [list $fifo_x $fifo_south_y] -orientation MY -exact
set fifo_east [expr {$fifo_x + $fifo_width}]
hold_strip [expr {$fifo_east + $macro_keepout}] $core_bottom \
  [expr {$fifo_east + $macro_keepout + $hold_strip}] [expr {$core_bottom + $fifo_height + $macro_keepout}]
hold_strip [expr {$fifo_east + $macro_keepout}] [expr {$core_top - $fifo_height - $macro_keepout}] \
  [expr {$fifo_east + $macro_keepout + $hold_strip}] $core_top

foreach name [list $coef $fifo_north $fifo_south] {
  [$block findInst $name] setPlacementStatus FIRM
  keep_out $name
}

# Pins on M4, spread over a stretch of one edge (fractions of the die height, south to north)
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
proc spread_pins {side names low high} {
  global die_width die_height pin_layer
  set x [expr {$side eq "west" ? 0.120 : $die_width - 0.120}]
  set count [llength $names]
  set step [expr {($high - $low) * $die_height / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set y [snap [expr {$low * $die_height + $index * $step}] 0.048 0.012]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size {0.240 0.024} \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Ports whose names match a pattern, in bit order
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
      lappend found [list $name $bit]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# West edge: the stream in the middle, one scan chain's pins in each quarter
spread_pins west [ports {scan_*\[0\]}] 0.10 0.14
spread_pins west [ports {scan_*\[1\]}] 0.22 0.26
spread_pins west [concat [ports s_tdata*] [ports s_tvalid] [ports s_tuser] [ports s_tlast] [ports s_tready] [ports scan_en]] 0.30 0.70
spread_pins west [ports {scan_*\[2\]}] 0.74 0.78
spread_pins west [ports {scan_*\[3\]}] 0.86 0.90

# East edge: the clock at mid-height between the word pins, configuration north, flags and reset south
spread_pins east [ports core_clk] 0.50 0.50
spread_pins east [concat [lrange [ports word_data*] 0 15] [ports word_ready]] 0.32 0.48
spread_pins east [concat [ports word_grant] [lrange [ports word_data*] 16 31]] 0.52 0.68
spread_pins east [concat [ports cfg_ready] [ports cfg_valid] [ports cfg_addr*] [ports cfg_data*]] 0.72 0.97
spread_pins east [concat [ports rst_n] [ports status*]] 0.05 0.25

# Shared procedures of the revision B1 ECO scripts
source [file dirname [info script]]/../flow/common/open.tcl

set a0_build $::env(A0_BUILD)
set eco_touched {}
set eco_taken {}
set eco_used {}
set eco_untouchable {}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The one instance whose name, with the escapes before brackets dropped, matches a regular expression.
# Fill and taps are left out of the search.
proc find_inst {pattern} {
  global eco_names
  if {![info exists eco_names]} {
    set eco_names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend eco_names [string map {\\ {}} [$inst getName]] $inst
      }
    }
  }
  set found {}
  foreach {name inst} $eco_names {
    if {[regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 302 "[llength $found] instances match $pattern, one expected."
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 303 "[$inst getName]/$pin is not connected."
  }
  return [$iterm getNet]
}

# The timer's pin of an instance's pin
proc sta_pin {inst pin} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin"]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Input pins that a net drives, as instance and pin name pairs
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Spares
# A spare gate is free while its output drives nothing. A spare flop is free while its D comes from its tie
# cell, since its QN always drives the next flop of its scan chain.
proc spare_free {inst} {
  if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    return 0
  }
  if {[lsearch -exact $::eco_taken $inst] >= 0} {
    return 0
  }
  if {[[$inst getMaster] isSequential]} {
    set driver [net_driver [pin_net $inst D]]
    return [expr {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [net_loads $net]] > 0} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of one of the masters (a list of name prefixes) within a limit (um, Manhattan
# between cell centres) of a point. The spare is taken, and its distance is kept for the report.
proc take_spare {role prefixes point limit} {
  global eco_spares
  if {![info exists eco_spares]} {
    set eco_spares {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]]} {
        lappend eco_spares $inst
      }
    }
  }
  set best ""
  set best_distance 1e9
  foreach inst $eco_spares {
    set master [[$inst getMaster] getName]
    set match 0
    foreach prefix $prefixes {
      if {[string match ${prefix}_* $master]} {
        set match 1
      }
    }
    if {!$match || ![spare_free $inst]} continue
    set reach [distance [centre $inst] $point]
    if {$reach < $best_distance} {
      set best $inst
      set best_distance $reach
    }
  }
  if {$best eq "" || $best_distance > $limit} {
    utl::error FLW 304 "No free spare ($prefixes) within $limit um of [format {%.2f %.2f} {*}$point] for $role."
  }
  lappend ::eco_taken $best
  lappend ::eco_used [list $best $role $best_distance]
  if {[$best isDoNotTouch]} {
    lappend ::eco_untouchable $best
    $best setDoNotTouch 0
  }
  return $best
}

# Rewiring
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_touched $net] < 0} {
    lappend ::eco_touched $net
  }
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 305 "Net $name exists already."
  }
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

# Moves one pin to a net. The pin's old net (a spare's tie net, or a design net) loses it and is routed again.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 306 "[$inst getName] has no pin $pin."
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      lappend ::eco_untouchable $old
      $old setDoNotTouch 0
    }
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Session
# Liberty at SS and FF, the mode's SDC and parasitics. The A0 parasitics are signoff's own extraction when
# its last run read this very database, and the flow's otherwise.
proc eco_open {database} {
  global design a0_build
  read_db $database
  load_libraries
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]

  set signoff_folder build/signoff/$design/parasitics
  set signoff_report build/signoff/$design/report.json
  set fresh 0
  if {[file exists $signoff_folder/SS.spef] && [file exists $signoff_folder/FF.spef] && [file exists $signoff_report]} {
    set handle [open $signoff_report]
    set fresh [expr {[string first [lindex [exec sha256sum $database] 0] [read $handle]] >= 0}]
    close $handle
  }
  if {$fresh} {
    set parasitics [dict create ss $signoff_folder/SS.spef ff $signoff_folder/FF.spef]
  } elseif {[file exists $a0_build/6_final.spef]} {
    set parasitics [dict create ss $a0_build/6_final.spef ff $a0_build/6_final.spef]
  } else {
    utl::error FLW 307 "No parasitics of the A0 database in $signoff_folder or $a0_build."
  }
  dict for {corner file} $parasitics {
    read_spef -corner $corner $file
  }
  utl::info FLW 308 "Parasitics: [join [dict values $parasitics] {, }]."
}

# Worst setup slack at SS and hold slack at FF, to some endpoint pins (-to) or through some nets (-through)
proc worst_slack {option objects delay corner} {
  set paths [find_timing_paths $option $objects -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc slack_summary {label option objects} {
  set line "$label: setup [worst_slack $option $objects max ss] ps (SS), hold [worst_slack $option $objects min ff] ps (FF)"
  utl::info FLW 309 $line
  return $line
}

proc block_summary {label} {
  set line [format "%s, block: setup WNS %.1f ps, TNS %.1f ps (SS), hold WNS %.1f ps (FF)" $label \
    [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] [sta::worst_slack -corner ff -min]]
  utl::info FLW 310 $line
  return $line
}

# Routing
# Global routing is opened for increments before any pin moves, so that it follows the edits.
proc eco_begin {} {
  global min_routing_layer max_routing_layer min_clock_layer routing_adjustments
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Wires of the touched nets are removed, so that global routing gives them new guides and the detailed
# router routes them again. Every other wire is read as it stands.
proc eco_route {drc_report} {
  foreach net $::eco_touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  return $violations
}

# Outputs
# The database and DEF are written ahead of extraction, which drops the router's patches.
proc eco_write {folder} {
  file mkdir $folder
  foreach object $::eco_untouchable {
    $object setDoNotTouch 1
  }
  write_db $folder/6_final.odb
  write_def $folder/6_final.def
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $folder/6_final.v

  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $folder/6_final.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $folder/6_final.spef
  }
}

# Spares that this change took: cell, role, master, place and distance
proc report_spares {file} {
  set handle [open $file w]
  puts $handle "name\trole\tmaster\tx_um\ty_um\tdistance_um"
  foreach entry $::eco_used {
    lassign $entry inst role reach
    lassign [centre $inst] x y
    puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f\t%.2f" [$inst getName] $role [[$inst getMaster] getName] $x $y $reach]
  }
  close $handle
}

# Spare-cell map of the level after the change, with the role of each spare that it took
proc report_spare_map {file} {
  set roles {}
  foreach entry $::eco_used {
    dict set roles [[lindex $entry 0] getName] [lindex $entry 1]
  }
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match TIE* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set role [expr {[dict exists $roles $name] ? [dict get $roles $name] : ""}]
    lappend rows [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [[$inst getMaster] getName] $x $y \
      [expr {[spare_free $inst] ? "free" : "used"}] $role]
  }
  set handle [open $file w]
  puts $handle "name\tmaster\tx_um\ty_um\tstate\trole"
  puts $handle [join [lsort -dictionary $rows] "\n"]
  close $handle
}

proc report_nets {file} {
  set handle [open $file w]
  foreach net [lsort [lmap net $::eco_touched {$net getName}]] {
    puts $handle $net
  }
  close $handle
}

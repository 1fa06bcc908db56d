# Session setup shared by the OpenROAD stages
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set build $::env(BUILD_DIR)
set macros $::env(MACROS)
source $level_dir/settings.tcl

set_thread_count $::env(THREADS)
file mkdir $build/reports

# Liberty at the slow and the fast corner. Each macro has one view, which is read at both corners from
# run-time copies under two library names, and its 10% derate is in the SDC.
proc load_libraries {} {
  global repair_flavors macros build blocks block_views

  # The kit's files repeat these two warnings (output-pin timing groups, arcs missing at SS) thousands of times.
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners ss ff
  file mkdir $build/views
  foreach corner {ss ff} kit {SS FF} {
    foreach flavor $repair_flavors {
      foreach lib [cell_libs $kit $flavor] {
        read_liberty -corner $corner $lib
      }
    }
    foreach macro $macros {
      set handle [open [macro_lib $macro]]
      set text [read $handle]
      close $handle
      regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)" text
      set handle [open $build/views/${macro}_$corner.lib w]
      puts -nonewline $handle $text
      close $handle
      read_liberty -corner $corner $build/views/${macro}_$corner.lib
    }

    # Hardened partitions placed at this level, by their own views
    if {[info exists blocks]} {
      foreach name $blocks {
        read_liberty -corner $corner $block_views/${name}_$kit.lib
      }
    }
  }
}

# A checkpoint of this level, with Liberty and wire parasitics
proc open_checkpoint {name} {
  global build platform_dir
  read_db $build/$name
  load_libraries
  source $platform_dir/setRC.tcl

  # The platform prices clock wires at 51 ohm/um, and the tree runs mostly on M5, which has 19.
  set_wire_rc -clock -layer M5
}

# Whether the clock port drives a built tree rather than the registers themselves
proc tree_built {} {
  global clock_port
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}

# A mode's SDC. A name in it that matches nothing is an error, not a warning.
proc read_constraints {mode} {
  global sdc_files
  utl::teeStringBegin
  read_sdc [dict get $sdc_files $mode]
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {STA-\d+\].* not found} $line]} {
      utl::error FLW 1 "[dict get $sdc_files $mode] names an object that does not exist: $line"
    }
  }
}

# Every endpoint constrained, every register clocked, no loop
proc check_constraints {stage} {
  global build
  check_setup -verbose > $build/reports/${stage}_check_setup.txt
  set handle [open $build/reports/${stage}_check_setup.txt]
  set text [read $handle]
  close $handle
  puts $text
  if {[string trim $text] ne ""} {
    utl::error FLW 2 "check_setup found unconstrained or unclocked timing at $stage"
  }
}

# Cells that repair may use: SLVT too, and the hold buffers that the platform's list bars
proc set_repair_cells {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}

# The clock port behind a flop's clock pin, through buffers, inverters and clock gates
proc clock_port_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name] || [string match INV* $master_name] || [string match CKINV* $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Hold repair, kept off the nets of the ports named in hold_guarded_ports and off the output of each
# one's port buffer. A hold buffer there would slow every path behind the port, so the short paths get
# their buffers after its first gates.
proc repair_hold {} {
  global hold_margin hold_guarded_ports
  set guarded {}
  foreach name $hold_guarded_ports {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    lappend guarded [get_nets [$net getName]]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffered [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      lappend guarded [get_nets [$buffered getName]]
    }
  }
  set_dont_touch $guarded
  repair_timing -hold -hold_margin $hold_margin -setup_margin [setup_margin]
  unset_dont_touch $guarded
}

# Setup repair to the level's setup margin, which hold repair then leaves standing
proc setup_margin {} {
  return [expr {[info exists ::setup_margin] ? $::setup_margin : 0}]
}
proc repair_setup {} {
  repair_timing -setup -repair_tns 100 -setup_margin [setup_margin]
}

# Flat timing of the top and its four partitions at one corner in one mode, from sign-off's final
# netlists and parasitics, with the clock insertion delay and skew over both levels
source [file dirname [info script]]/../common/platform.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set report_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/iqp_top/flat"}]
set top iqp_top
set partition iqp_carrier
set partitions {u_car0 u_car1 u_car2 u_car3}
file mkdir $report_dir
suppress_msg 1111 1212

# Limits of the specification (ps)
set core_insertion_limit 595.0
set core_skew_limit 100.0
set phy_insertion_limit 350.0

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# Inputs, each of which must exist
set netlists [list $signoff_dir/$partition/layout/final.v $signoff_dir/$top/layout/final.v]
set partition_spef $signoff_dir/$partition/parasitics/$corner.spef
set top_spef $signoff_dir/$top/parasitics/$corner.spef
foreach path [concat $netlists $partition_spef $top_spef] {
  if {![file exists $path]} {
    puts "FAIL  inputs                 $path is missing"
    puts "FLAT TIMING FAILED"
    exit 1
  }
}

# Liberty of the corner: every flavor and the typical-only macro views
foreach flavor $repair_flavors {
  foreach lib [cell_libs $corner $flavor] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty [macro_lib $macro]
}

# Both netlists, linked as one hierarchy, and each level's parasitics
foreach path $netlists {
  read_verilog $path
}
link_design $top
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}

# The top's constraints of this mode. The partition's coefficient SRAM is not in the top's SDC, so its
# typical-only view gets the same 10% here.
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
set typical_only [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would leave
# the gated registers of both levels untimed in shift. The flops' own SE pins are held at 1 instead.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# Setup and hold
set report $report_dir/${mode}_$corner.txt
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
verdict setup [expr {$setup_wns >= 0}] [format "%s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $setup_wns $setup_tns]
verdict hold [expr {$hold_wns >= 0}] [format "%s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report

# Clock arrivals
# Every flop's clock pin and every SRAM clock pin of both levels, by the clock that reaches it. The
# late rising arrival counts for insertion delay and skew, the early one is listed beside it.
set sinks [all_registers -clock_pins]
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
foreach pin_name {clk wclk rclk} {
  set sinks [concat $sinks [get_pins -quiet -of_objects $macro_cells -filter "lib_pin_name == $pin_name"]]
}
set arrivals {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      set key [list $clock [get_full_name $pin] $side]
      set time [expr {1e12 * [$path arrival]}]
      if {[dict exists $arrivals {*}$key]} {
        set time [tcl::mathfunc::$side $time [dict get $arrivals {*}$key]]
      }
      dict set arrivals {*}$key $time
    }
    $paths finish
  }
}

set table [open $report_dir/clock_${mode}_$corner.tsv w]
puts $table "clock\tpin\tlate_ps\tearly_ps"
foreach clock {core_clk phy_clk} {
  if {![dict exists $arrivals $clock]} {
    verdict insertion_$clock 0 "$mode $corner: no clock pin reached"
    continue
  }
  set late {}
  set early {}
  dict for {name times} [dict get $arrivals $clock] {
    if {![dict exists $times max] || ![dict exists $times min]} continue
    lappend late [list $name [dict get $times max]]
    lappend early [dict get $times min]
    puts $table [format "%s\t%s\t%.1f\t%.1f" $clock $name [dict get $times max] [dict get $times min]]
  }
  set late [lsort -real -index 1 $late]
  lassign [lindex $late 0] first_name first
  lassign [lindex $late end] last_name last
  set skew [expr {$last - $first}]
  set spread [expr {$last - [tcl::mathfunc::min {*}$early]}]
  set limit [expr {$clock eq "phy_clk" ? $phy_insertion_limit : $core_insertion_limit}]
  verdict insertion_$clock [expr {$last <= $limit}] [format "%s %s: %.1f ps at %s over %d pins, limit %.0f ps" \
    $mode $corner $last $last_name [llength $late] $limit]
  if {$clock eq "core_clk"} {
    verdict skew_$clock [expr {$skew <= $core_skew_limit}] [format "%s %s: %.1f ps from %s to %s, limit %.0f ps (%.1f ps late to early)" \
      $mode $corner $skew $first_name $last_name $core_skew_limit $spread]
  } else {
    puts [format "      skew_%s %s %s: %.1f ps (%.1f ps late to early)" $clock $mode $corner $skew $spread]
  }
}
close $table

# Clock slew
# Judged only where the mode's SDC limits the clock path with set_max_transition -clock_path. Every
# pin of the tree then counts: buffers, gates, muxes and clock pins.
set handle [open constraints/${top}_$mode.sdc]
set sdc_text [read $handle]
close $handle
if {![regexp {set_max_transition\s+([0-9.]+)[^\n]*-clock_path} $sdc_text -> slew_limit]} {
  puts "      clock_slew             $mode $corner: the SDC sets no clock-path transition limit, so clock slew is not judged"
} else {
  set visited {}
  set frontier [get_nets {core_clk phy_clk}]
  set worst 0.0
  set worst_pin ""
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $visited $name]} continue
        set cell [get_cells -of_objects $pin]

        # A partition's pin leads on to the net of the same name inside it.
        if {[get_property $cell is_hierarchical]} {
          lappend next {*}[get_nets -quiet $name]
          continue
        }
        dict set visited $name 1
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
        if {[get_property $pin direction] eq "input" && [regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next {*}[get_nets -quiet -of_objects $output]
          }
        }
      }
    }
    set frontier $next
  }
  verdict clock_slew [expr {$worst <= $slew_limit}] [format "%s %s: %.1f ps at %s over %d pins, limit %s ps" \
    $mode $corner $worst $worst_pin [dict size $visited] $slew_limit]
}

if {$failures} {
  puts "FLAT TIMING FAILED: $failures of the checks above"
  exit 1
}
puts "FLAT TIMING PASSED"

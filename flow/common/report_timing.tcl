# Timing of one checkpoint in one mode, with the mode's own SDC
source [file dirname [info script]]/open.tcl
set mode $::env(MODE)
set stage [file rootname $::env(CHECKPOINT)]
open_checkpoint $::env(CHECKPOINT)

# After the tree, clocks are propagated and port budgets count from the tree's mean arrival.
set ::clock_tree_built [tree_built]
read_constraints $mode
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics: extracted once routed, from global routing before that, else from placement
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which leaves the gated
# registers untimed in shift. This report holds only the flops' SE pins at 1 instead.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable]
  set scan_pins [get_pins -of_objects [get_cells -filter "ref_name == $scan_flop" *] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $scan_pins

  # A hardened block's own scan enable pin stays constant as well, as it is in sign-off's shift mode.
  set block_pins [get_pins -quiet -of_objects [get_cells *] -filter "lib_pin_name == $scan_enable"]
  if {[llength $block_pins]} {
    set_case_analysis 1 $block_pins
  }
}

set report $build/reports/${stage}_$mode.txt
set summary {}
foreach corner {ss ff} {
  lappend summary "$mode $corner setup_wns [format %.1f [sta::worst_slack -corner $corner -max]]"
  lappend summary "$mode $corner setup_tns [format %.1f [sta::total_negative_slack -corner $corner -max]]"
  lappend summary "$mode $corner hold_wns [format %.1f [sta::worst_slack -corner $corner -min]]"
}
set handle [open $report w]
puts $handle [join $summary "\n"]
close $handle
puts [join $summary "\n"]

report_checks -corner ss -path_delay max -group_path_count 20 -format end >> $report
report_checks -corner ss -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -corner ff -path_delay min -group_path_count 20 -format end >> $report
report_checks -corner ff -path_delay min -group_path_count 3 -digits 1 >> $report
if {$::clock_tree_built} {
  report_clock_latency >> $report
  report_clock_skew -setup >> $report
  report_clock_skew -hold >> $report
}

# Timing of one checkpoint in one mode, with the mode's own SDC and placement parasitics
source [file dirname [info script]]/open.tcl
set mode $::env(MODE)
set stage [file rootname $::env(CHECKPOINT)]
open_checkpoint $::env(CHECKPOINT)
read_constraints $mode
estimate_parasitics -placement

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

# Revision B1 saturation on the routed A0 partition: 16'h8000 becomes 16'h8001 on I and Q at the compressor input
source [file dirname [info script]]/eco_common.tcl

set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$a0_build/6_final.odb"}]
eco_open $start
file mkdir $build/reports
set report $build/reports/b1_saturation.txt
set summary [list "start $start"]

# Input register, and its two changed bits
set register {}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set register $bit [find_inst "^u_compressor\\.input_data\\\[$bit\\\](\\\$|\$)"]
}
set all_pins [lmap flop [dict values $register] {sta_pin $flop D}]
set changed_pins [list [lindex $all_pins 0] [lindex $all_pins 16]]
lappend summary [slack_summary "before, bits 0 and 16" -to $changed_pins]
lappend summary [slack_summary "before, input register" -to $all_pins]
lappend summary [block_summary before]

# The FIR output register has only QN, so each bit enters the load mux of the input register through an
# inverter. For every bit the script takes the inverted net (the flop's QN) and the true net (that
# inverter's output), and the pin of the load mux that the true net drives.
proc fir_bit {bit} {
  global register
  set source [find_inst "^fir_data\\\[$bit\\\](\\\$|\$)"]
  set inverted [pin_net $source QN]
  set mux [net_driver [pin_net [dict get $register $bit] D]]
  foreach load [net_loads $inverted] {
    lassign $load inst pin
    if {![string match INV* [[$inst getMaster] getName]]} continue
    set true [pin_net $inst Y]
    foreach mux_load [net_loads $true] {
      if {[lindex $mux_load 0] eq $mux} {
        return [list $inverted $true [lindex $mux_load 1] $mux]
      }
    }
  }
  utl::error FLW 321 "fir_data\[$bit\] does not reach the load mux of input_data\[$bit\] through one inverter."
}

# Detect and OR, one lane at a time
# detect_n = NAND4 of four NOR4 over bits 14 to 1 and the inverted sign, and bit 0 becomes
# NAND2(~bit0, detect_n), which is bit0 | (lane == 16'h8000). Spares are taken nearest to the lane's
# half of the register, and within 10 um of its centre. A spare AOI22 or OAI22 with two inputs left tied
# low serves as the NAND2.
set reach_limit 10.0
set nand2_pins {NAND2x1 {A B} AOI22x1 {A1 A2} OAI22x1 {A1 B1}}
eco_begin
foreach {lane base} {i 0 q 16} {
  set xs {}
  set ys {}
  for {set bit $base} {$bit < $base + 16} {incr bit} {
    lassign [centre [dict get $register $bit]] x y
    lappend xs $x
    lappend ys $y
  }
  set point [list [expr {[tcl::mathop::+ {*}$xs] / 16.0}] [expr {[tcl::mathop::+ {*}$ys] / 16.0}]]

  set true {}
  set inverted {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lassign [fir_bit [expr {$base + $bit}]] inverted_net true_net mux_pin mux
    dict set inverted $bit $inverted_net
    dict set true $bit $true_net
    if {$bit == 0} {
      set bit0_mux $mux
      set bit0_pin $mux_pin
    }
  }

  set zero_nets {}
  foreach group {{14 13 12 11} {10 9 8 7} {6 5 4 3} {2 1}} name {zero_14_11 zero_10_7 zero_6_3 zero_2_1_negative} {
    set gate [take_spare "$lane $name" NOR4xp25 $point $reach_limit]
    set net [eco_net b1_saturation_${lane}_$name]
    foreach bit $group pin {A B C D} {
      if {$bit ne ""} {
        connect_pin $gate $pin [dict get $true $bit]
      }
    }
    if {[llength $group] == 2} {
      connect_pin $gate C [dict get $inverted 15]
    }
    connect_pin $gate Y $net
    lappend zero_nets $net
  }

  set gate [take_spare "$lane detect" NAND4xp25 $point $reach_limit]
  set detect_n [eco_net b1_saturation_${lane}_detect_n]
  foreach net $zero_nets pin {A B C D} {
    connect_pin $gate $pin $net
  }
  connect_pin $gate Y $detect_n

  if {[catch {take_spare "$lane bit 0" NAND2x1 $point $reach_limit} gate]} {
    set gate [take_spare "$lane bit 0" {AOI22x1 OAI22x1} $point $reach_limit]
  }
  set pins [dict get $nand2_pins [regsub {_ASAP7.*} [[$gate getMaster] getName] {}]]
  set bit0 [eco_net b1_saturation_${lane}_bit0]
  connect_pin $gate [lindex $pins 0] $detect_n
  connect_pin $gate [lindex $pins 1] [dict get $inverted 0]
  connect_pin $gate Y $bit0
  connect_pin $bit0_mux $bit0_pin $bit0
}

# Routing of the touched nets only
set violations [eco_route $build/reports/b1_saturation_drc.rpt]
lappend summary "detailed route: $violations violations"
if {$violations > 0} {
  utl::warn FLW 322 "The routed change has $violations DRC violations, see $build/reports/b1_saturation_drc.rpt."
}

# Outputs and timing on the new parasitics
eco_write $build
lappend summary [slack_summary "after, saturation detect" -through [get_nets b1_saturation_*_bit0]]
lappend summary [slack_summary "after, bits 0 and 16" -to $changed_pins]
lappend summary [slack_summary "after, input register" -to $all_pins]
lappend summary [block_summary after]
report_spares $build/reports/b1_saturation_spares.tsv
report_nets $build/reports/b1_saturation_nets.txt
report_spare_map $build/reports/6_final_spares.tsv
lappend summary "gates used: [llength $eco_used], nets routed again: [llength $eco_touched]"
report_checks -corner ss -path_delay max -through [get_nets b1_saturation_*_bit0] -group_path_count 2 \
  -fields {fanout capacitance slew} -digits 1 > $build/reports/b1_saturation_paths.txt
report_checks -corner ff -path_delay min -to $changed_pins -group_path_count 2 -digits 1 >> $build/reports/b1_saturation_paths.txt

set handle [open $report w]
puts $handle [join $summary "\n"]
close $handle
puts [join $summary "\n"]

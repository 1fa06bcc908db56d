# Revision B1 mute on the routed A0 top: TOP_CTRL bits 7:4 clear the D input of slot_sel[3:0]
source [file dirname [info script]]/eco_common.tcl

set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$a0_build/6_final.odb"}]
eco_open $start
file mkdir $build/reports
set report $build/reports/b1_mute.txt
set summary [list "start $start"]

# Registers
set control [find_inst {^run(\$|$)}]
set reset_flop [find_inst {^top_rst_n(\$|$)}]
set valid [find_inst {^u_cfg_arbiter\.request_valid(\$|$)}]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [find_inst "^u_cfg_arbiter\\.request_address\\\[$bit\\\](\\\$|\$)"]
}
set select {}
set data {}
for {set carrier 0} {$carrier < 4} {incr carrier} {
  lappend select [find_inst "^(u_slot_schedule\\.)?slot_sel(_q)?\\\[$carrier\\\](\\\$|\$)"]
  lappend data [find_inst "^(u_cfg_arbiter\\.request_data|schedule_data)\\\[[expr {$carrier + 4}]\\\](\\\$|\$)"]
}

# Endpoints of the change, and the grant loop, which must not change
set endpoints [lmap flop $select {sta_pin $flop D}]
set grant_pins [get_pins -of_objects [get_cells -filter "ref_name == iqp_carrier" *] -filter "lib_pin_name == word_grant"]
lappend summary [slack_summary "before, slot_sel" -to $endpoints]
lappend summary [slack_summary "before, grant loop" -to $grant_pins]
lappend summary [block_summary before]

# Write enable and reset of TOP_CTRL, found by simulating the cone of the run register's D input with its
# request and reset registers held
proc sim_values {nets cases} {
  set values {}
  foreach net $nets {
    set driver [net_driver $net]
    set pin [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
    set row {}
    foreach case $cases {
      foreach {flop value} $case {
        set_case_analysis $value [sta_pin $flop QN]
      }
      lappend row [sta::pin_sim_logic_value $pin]
      foreach {flop value} $case {
        unset_case_analysis [sta_pin $flop QN]
      }
    }
    lappend values $row
  }
  return $values
}

set driver [net_driver [pin_net $control D]]
set candidates {}
foreach iterm [$driver getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  set inner [net_driver $net]
  if {$inner eq ""} continue
  lappend candidates $net
  if {[[$inner getMaster] isSequential]} continue
  foreach inner_iterm [$inner getITerms] {
    if {[$inner_iterm isInputSignal] && [net_driver [$inner_iterm getNet]] ne ""} {
      lappend candidates [$inner_iterm getNet]
    }
  }
}
set candidates [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates]

# QN is the inverted register value. The cases are a valid request to address 0, a valid request to
# address 1, no request, and the reset register at 0 and at 1. The write enable is set in the first case
# alone, which tells it from the valid flag and the address decode.
set to_control [list $valid 0]
set to_other [list $valid 0]
foreach flop $address {
  lappend to_control $flop 1
  lappend to_other $flop [expr {$flop eq [lindex $address 0] ? 0 : 1}]
}
set cases [list $to_control $to_other [list $valid 1] [list $reset_flop 1] [list $reset_flop 0]]
set enable_n ""
set enable ""
set reset ""
foreach net $candidates row [sim_values $candidates $cases] {
  set row [join $row ""]
  if {[string match 011?? $row] && $enable_n eq ""} {
    set enable_n $net
  } elseif {[string match 100?? $row] && $enable eq ""} {
    set enable $net
  } elseif {[string match ???01 $row] && $reset eq ""} {
    set reset $net
  }
}
if {($enable eq "" && $enable_n eq "") || $reset eq ""} {
  utl::error FLW 340 "The write enable or the reset of TOP_CTRL is not in the cone of [$control getName]."
}
lappend summary "TOP_CTRL write enable [expr {$enable_n ne "" ? "[$enable_n getName] (active low)" : [$enable getName]}],\
  reset [$reset getName]"

# Mute bits
# Each bit is a spare flop next to TOP_CTRL, which keeps its clock leaf and scan chain, and its next
# state is AOI22(enable, data_n, enable_n, mute_n) AND reset, which is the data bit while TOP_CTRL is
# written, the flop's own value otherwise, and 0 in reset. The flop's QN is mute_n and gates the D input of
# slot_sel through a spare AND2. Those AND2 are taken first, nearest to slot_sel, because that path is the
# tighter one.
set limit 30.0
set control_point [centre $control]
eco_begin
set mute_flops {}
for {set carrier 0} {$carrier < 4} {incr carrier} {
  lappend mute_flops [take_spare "mute\[$carrier\]" SDFHx1 $control_point $limit]
}

# The spare flops' clock leaves can run 60 ps ahead of slot_sel's, and the direct path from a mute flop
# then misses hold at FF. Each mute_n therefore reaches its AND2 through a spare NAND4 and NOR4 with their
# inputs tied together, two slow inverters.
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set flop [lindex $select $carrier]
  set gate [take_spare "slot_sel\[$carrier\] gating" AND2x2 [centre $flop] $limit]
  set first [take_spare "slot_sel\[$carrier\] hold delay" NAND4xp25 [centre $gate] $limit]
  set second [take_spare "slot_sel\[$carrier\] hold delay" NOR4xp25 [centre $gate] $limit]
  set mute [eco_net b1_mute_$carrier]
  set mute_n [eco_net b1_mute_n_delayed_$carrier]
  foreach pin {A B C D} {
    connect_pin $first $pin [pin_net [lindex $mute_flops $carrier] QN]
    connect_pin $second $pin $mute
  }
  connect_pin $first Y $mute
  connect_pin $second Y $mute_n

  set gated [eco_net b1_mute_slot_sel_next_$carrier]
  connect_pin $gate A [pin_net $flop D]
  connect_pin $gate B $mute_n
  connect_pin $gate Y $gated
  connect_pin $flop D $gated
}

if {$enable eq ""} {
  set gate [take_spare "TOP_CTRL write enable" INVx1 [centre [net_driver $enable_n]] $limit]
  set enable [eco_net b1_mute_write_enable]
  connect_pin $gate A $enable_n
  connect_pin $gate Y $enable
} else {
  set gate [take_spare "TOP_CTRL write enable" INVx1 [centre [net_driver $enable]] $limit]
  set enable_n [eco_net b1_mute_write_enable_n]
  connect_pin $gate A $enable
  connect_pin $gate Y $enable_n
}

foreach flop $mute_flops data_flop $data carrier {0 1 2 3} {
  set point [centre $flop]
  set gate [take_spare "mute\[$carrier\] next state" AOI22x1 $point $limit]
  set next [eco_net b1_mute_next_$carrier]
  connect_pin $gate A1 $enable
  connect_pin $gate A2 [pin_net $data_flop QN]
  connect_pin $gate B1 $enable_n
  connect_pin $gate B2 [pin_net $flop QN]
  connect_pin $gate Y $next

  set gate [take_spare "mute\[$carrier\] reset" AND2x2 $point $limit]
  set next_reset [eco_net b1_mute_next_reset_$carrier]
  connect_pin $gate A $next
  connect_pin $gate B $reset
  connect_pin $gate Y $next_reset
  connect_pin $flop D $next_reset
}

# Routing of the touched nets only
set violations [eco_route $build/reports/b1_mute_drc.rpt]
lappend summary "detailed route: $violations violations"
if {$violations > 0} {
  utl::warn FLW 341 "The routed change has $violations DRC violations, see $build/reports/b1_mute_drc.rpt."
}

# Outputs and timing on the new parasitics
eco_write $build
set mute_endpoints [lmap flop $mute_flops {sta_pin $flop D}]
lappend summary [slack_summary "after, slot_sel" -to $endpoints]
lappend summary [slack_summary "after, mute gating" -through [get_nets b1_mute_slot_sel_next_*]]
lappend summary [slack_summary "after, mute" -to $mute_endpoints]
lappend summary [slack_summary "after, grant loop" -to $grant_pins]
lappend summary [block_summary after]
report_spares $build/reports/b1_mute_spares.tsv
report_nets $build/reports/b1_mute_nets.txt
report_spare_map $build/reports/6_final_spares.tsv
lappend summary "gates used: [llength $eco_used], nets routed again: [llength $eco_touched]"
report_checks -corner ss -path_delay max -to [concat $endpoints $mute_endpoints] -group_path_count 2 \
  -fields {fanout capacitance slew} -digits 1 > $build/reports/b1_mute_paths.txt
report_checks -corner ss -path_delay max -to $grant_pins -digits 1 >> $build/reports/b1_mute_paths.txt

set handle [open $report w]
puts $handle [join $summary "\n"]
close $handle
puts [join $summary "\n"]

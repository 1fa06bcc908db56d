# Scan chains, stitched by placement inside each clock domain. The domain's flops are cut into as many
# bands (by y) as it has chains, and each chain runs east along the upper half of its band and back
# west along the lower half, so that it starts and ends near its pins on the west edge. SDFHx1 has only
# QN, so every stage inverts the shifted data.
set block [ord::get_db_block]

proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Flops by domain
set domain_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} {
    continue
  }
  dict lappend domain_flops [clock_port_of $inst] $inst
}
foreach domain [dict keys $domain_flops] {
  if {![dict exists $scan_domains $domain]} {
    utl::error FLW 20 "Scan: [llength [dict get $domain_flops $domain]] flops on clock '$domain', which has no chains."
  }
}

dict for {domain chains} $scan_domains {
  set flops {}
  foreach flop [dict get $domain_flops $domain] {
    lappend flops [list $flop {*}[$flop getLocation]]
  }
  set flops [lsort -integer -index 2 $flops]

  # Chains in the order of their scan_in pins, south to north
  set ordered {}
  foreach chain $chains {
    set pin [$block findBTerm "$scan_in_port\[$chain\]"]
    lappend ordered [list $chain [[[lindex [$pin getBPins] 0] getBBox] yMin]]
  }
  set ordered [lsort -integer -index 1 $ordered]

  set count [llength $chains]
  set total [llength $flops]
  set start 0
  set band_index 0
  foreach entry $ordered {
    set chain [lindex $entry 0]
    set end [expr {($band_index + 1) * $total / $count}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]

    set net [net_of_port "$scan_in_port\[$chain\]"]
    foreach item [concat $upper $lower] {
      set flop [lindex $item 0]
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
    }

    # The RTL ties scan_out low: move the port onto the chain's last net and drop the tie cell.
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set sinks 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }

    utl::info FLW 21 "Scan: chain $chain on $domain has [expr {$end - $start}] flops."
    set start $end
    incr band_index
  }
}

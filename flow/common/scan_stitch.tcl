# Scan chains, stitched by placement inside each clock domain. The domain's flops are cut into as many
# bands (by y) as it has chains, and each chain runs east along the upper half of its band and back
# west along the lower half, between the two flops nearest its pins. SDFHx1 has only QN, so every stage
# inverts the shifted data.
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

# Synchronizer flops: the wrapper's first stage and the flop that it feeds, through inverters or
# buffers. Neither may sit at a chain's end, because the crossings check rejects a chain whose scan
# port meets a synchronizer.
set synchronizer {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop || ![string match *.stage1* [$inst getName]]} {
    continue
  }
  dict set synchronizer [$inst getName] 1
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master_name [[$sink getMaster] getName]
      if {$master_name eq $scan_flop && [[$iterm getMTerm] getName] eq "D"} {
        dict set synchronizer [$sink getName] 1
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        lappend nets [[$sink findITerm Y] getNet]
      }
    }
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

    # Ends: the flops nearest the chain's two pins, never a synchronizer flop. At a level whose flops sit
    # far from its scan pins, the band's own ends would leave long scan wires.
    set order [lmap item [concat $upper $lower] {lindex $item 0}]
    foreach side {last first} port [list $scan_out_port $scan_in_port] {
      set pin_box [[lindex [[$block findBTerm "$port\[$chain\]"] getBPins] 0] getBBox]
      set best ""
      for {set i 0} {$i < [llength $order]} {incr i} {
        set flop [lindex $order $i]
        if {[dict exists $synchronizer [$flop getName]]} continue
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $i $distance]
        }
      }
      if {$best eq ""} {
        utl::error FLW 22 "Scan: chain $chain has no flop outside synchronizers for its $side end."
      }
      set i [lindex $best 0]
      set $side [lindex $order $i]
      set order [lreplace $order $i $i]
    }
    set order [concat [list $first] $order [list $last]]

    set net [net_of_port "$scan_in_port\[$chain\]"]
    foreach flop $order {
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

# Netlist and scan chain order of one placed database, for scan_shift.py
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

set scan_in_port $::env(SCAN_IN_PORT)
set scan_out_port $::env(SCAN_OUT_PORT)

# Where a net leads through buffers and inverters: scan flop SI pins, ports, and scan inputs of
# hardened blocks, each with the number of inverters passed on the way
proc chain_sinks {net inversions depth} {
  global scan_in_port scan_out_port
  set found {}
  if {$depth > 64} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master_name]} {
      if {$pin eq "SI"} {
        lappend found [list flop [$inst getName] $inversions {}]
      }
    } elseif {[$master isBlock]} {
      if {[string match "$scan_in_port\\\[*" $pin]} {
        lappend found [list block [$inst getName] $inversions $pin]
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name kind]} {
      set step [expr {[string match *INV $kind] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set path [chain_sinks [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
          foreach sink $path {
            lappend found [lreplace $sink 3 3 [concat [list [$inst getName]] [lindex $sink 3]]]
          }
        }
      }
    }
  }
  return $found
}

# Whether a net is the scan enable port, through buffers
proc from_enable {net depth} {
  if {$net eq "NULL" || $depth > 64} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $::env(SCAN_ENABLE_PORT)} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return [from_enable [[$inst findITerm A] getNet] [expr {$depth + 1}]]
      }
      return 0
    }
  }
  return 0
}

# Scan flops in the database
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set handle [open $::env(SCAN_TRACE) w]
puts $handle "flops [dict size $scan_flops]"

# Test enables of scan flops, clock gates and hardened blocks
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm $::env(SCAN_ENABLE_PORT)]
    if {$pin eq "NULL"} {
      continue
    }
  } elseif {[regexp {^(SDFH|ICG)} [$master getName]]} {
    set pin [$inst findITerm SE]
  } else {
    continue
  }
  if {![from_enable [$pin getNet] 0]} {
    puts $handle "enable [$inst getName]"
  }
}
# Chains, one record a stage: chain, kind, name, inverters before it, block pins
foreach bterm [$block getBTerms] {
  if {![regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      puts $handle "$chain end open"
      break
    }
    set sinks [chain_sinks $net 0 0]
    if {[llength $sinks] != 1} {
      set names {}
      foreach sink $sinks {
        lappend names [lindex $sink 1]
      }
      puts $handle "$chain end fanout [llength $sinks] $names"
      break
    }
    lassign [lindex $sinks 0] kind name inversions via
    if {$kind eq "port"} {
      puts $handle "$chain port $name $inversions"
      break
    }
    if {$kind eq "block"} {
      set pin [lindex $via end]
      set out_pin [string map [list $scan_in_port $::env(SCAN_OUT_PORT)] $pin]
      puts $handle "$chain block $name $inversions $pin $out_pin"
      set net [[[$block findInst $name] findITerm $out_pin] getNet]
      continue
    }
    if {[dict get $scan_flops $name]} {
      puts $handle "$chain end loop $name"
      break
    }
    dict set scan_flops $name 1
    puts $handle "$chain flop $name $inversions"
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
}
close $handle

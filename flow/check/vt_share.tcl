# SLVT share of a checkpoint's standard cells, against the specification's 32%
set checkpoint $::env(CHECKPOINT)
read_db $checkpoint
set limit_pct 32.0

# With SELF_TEST set, half of the logic cells are swapped to their SLVT twins in memory first, so the
# check must fail; the database on disk is not written.
proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master_name -> base]} {
    return ""
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

set logic {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lappend logic $inst
}

if {[info exists ::env(SELF_TEST)]} {
  set index 0
  foreach inst $logic {
    set twin [slvt_twin [[$inst getMaster] getName]]
    if {$twin ne "" && ![$inst isDoNotTouch] && [incr index] % 2 == 0} {
      $inst swapMaster $twin
    }
  }
}

array set count {L 0 R 0 SL 0 other 0}
foreach inst $logic {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}
set total [llength $logic]
if {$total == 0} {
  puts "FAIL  vt_share  no standard cells in $checkpoint"
  exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
set ok [expr {$share <= $limit_pct}]
puts [format "%s  vt_share  %.1f%% SLVT of %d cells (LVT %d, RVT %d, SLVT %d, other %d), at most %.0f%%" \
  [expr {$ok ? "PASS" : "FAIL"}] $share $total $count(L) $count(R) $count(SL) $count(other) $limit_pct]
exit [expr {$ok ? 0 : 1}]

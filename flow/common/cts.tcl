# Clock tree from the east-edge clock pin, SRAM clock pins beside the register leaves, then timing repair
source [file dirname [info script]]/open.tcl
open_checkpoint 4_place.odb
read_constraints func
set_repair_cells
set block [ord::get_db_block]
estimate_parasitics -placement

# A level with its own tree structure names the script that builds it.
if {[info exists clock_tree_script]} {
  source $clock_tree_script
} else {
  # The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers.
  # Their clock pins leave the net while the tree is built and join the register tree after it.
  set clock_net [[$block findBTerm $clock_port] getNet]
  set sram_clocks {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_clocks $iterm
    }
  }
  foreach iterm $sram_clocks {
    $iterm disconnect
  }

  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load

  # Each SRAM clock pin gets a copy of the register leaf buffer nearest to it, driven from that buffer's
  # input net, so that the SRAM sits at the depth of the flops around it. Hung straight on a leaf, its
  # 25 fF pin took that leaf's slew over 120 ps at SS.
  set leaf_buffers {}
  set depths {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaf [$driver getInst]
    if {[dict exists $depths [$leaf getName]]} continue

    # Buffers up to the clock port. Leaves behind a clock gate are left out.
    set stage $leaf
    set depth 0
    while {[string match BUF* [[$stage getMaster] getName]]} {
      incr depth
      set upstream [[[$stage findITerm A] getNet] getFirstOutput]
      if {$upstream eq "NULL"} break
      set stage [$upstream getInst]
    }
    dict set depths [$leaf getName] $depth
    if {[string match BUF* [[$stage getMaster] getName]]} {
      dict lappend leaf_buffers $depth $leaf
    }
  }

  # Only the deepest leaves count, because the builder also hangs a few flops on buffers higher up.
  set deepest [tcl::mathfunc::max {*}[dict keys $leaf_buffers]]
  set leaf_buffers [dict get $leaf_buffers $deepest]

  set index 0
  foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e12
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $buffer
      }
    }
    set macro_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set copy [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$nearest findITerm A] getNet]
    [$copy findITerm Y] connect $net
    $iterm connect $net

    # Outside the keep-out ring, on the pin's side of the macro
    set box [[$iterm getInst] getBBox]
    set ring [ord::microns_to_dbu [expr {$macro_keepout + 0.5}]]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $ring - [[$copy getMaster] getWidth] : [$box xMax] + $ring}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    utl::info FLW 30 "Clock: $macro_name on [$copy getName], a copy of [$nearest getName] [format %.1f [ord::dbu_to_microns $best]] um away"
    incr index
  }
}
repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing
repair_setup
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supplies of the new cells
global_connect

# Reports
report_clock_latency
report_clock_skew -setup
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_cts_drv.txt
write_db $build/5_cts.odb

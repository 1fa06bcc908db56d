# Clock tree: the registers on one balanced tree, the SRAM clock pins on its leaves, then timing repair
source [file dirname [info script]]/open.tcl
open_checkpoint 4_place.odb
read_constraints func
set_repair_cells
set block [ord::get_db_block]
estimate_parasitics -placement

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers.
# Their clock pins leave the net while the tree is built and join the nearest register leaf after it.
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

foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  $iterm connect $nearest
  utl::info FLW 30 "Clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName], [format %.1f [ord::dbu_to_microns $best]] um from its flop"
}
repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing
repair_timing -setup -repair_tns 100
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

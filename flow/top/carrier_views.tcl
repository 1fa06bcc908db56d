# Carrier views for the top: abstract LEF and a Liberty model at one corner
# Each corner is written in a session of its own. With several corners loaded, every view would get the
# slow corner's clock-to-output, which hides hold misses at the top.
source [file dirname [info script]]/../common/platform.tcl

set corner $::env(CORNER)
set checkpoint $::env(CARRIER_CHECKPOINT)
set views $::env(CARRIER_VIEWS)
file mkdir $views
set_thread_count $::env(THREADS)
suppress_message STA 1111
suppress_message STA 1212

# Partition database and this corner's Liberty
read_db $checkpoint
foreach flavor $repair_flavors {
  foreach lib [cell_libs $corner $flavor] {
    read_liberty $lib
  }
}
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macros [$master getName]] < 0} {
    lappend macros [$master getName]
  }
}
foreach macro $macros {
  read_liberty [macro_lib $macro]
}
read_sdc [file dirname [info script]]/carrier_views.sdc

# Once the tree is built, the arcs carry its insertion delay. Registers on the clock port's own net
# mean that there is no tree yet, and the clock stays ideal.
set clock_net [[$block findBTerm core_clk] getNet]
set tree_built 1
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    set tree_built 0
  }
}

# Parasitics: extracted when the partition is routed, else estimated from placement
if {[info exists ::env(CARRIER_SPEF)] && $::env(CARRIER_SPEF) ne ""} {
  read_spef $::env(CARRIER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}
utl::info FLW 120 "Carrier views at $corner from [file tail $checkpoint], [expr {$tree_built ? "propagated" : "ideal"}] clock."

set liberty $views/iqp_carrier_$corner.lib
write_timing_model -library_name iqp_carrier_$corner -cell_name iqp_carrier $liberty

# The model lists the supply ports as plain inputs. They are dropped, because the top joins them
# through the abstract's power pins and the netlist never connects them.
set handle [open $liberty]
set text [read $handle]
close $handle
set text [regsub -all {\n *pin\("(VDD|VSS)"\) *\{[^\}]*\}} $text ""]

# Without a tree the arcs count from an ideal clock, yet the model still gives the insertion delay of
# the unbuffered gated nets as the clock tree path (1.5 ns at SS), which the top's timer would take
# off every output arc. That insertion delay is set to zero to match the arcs. The top builds its
# own tree only on views from the partition's tree or later.
if {!$tree_built} {
  set text [regsub -all {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+} \
    $text {\10.00000\20.00000}]
}
set handle [open $liberty w]
puts -nonewline $handle $text
close $handle

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/iqp_carrier.lef
}

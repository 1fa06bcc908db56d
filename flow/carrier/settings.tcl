# Carrier partition settings, by stage

# Constraints
set sdc_files {
  func constraints/iqp_carrier_func.sdc
  shift constraints/iqp_carrier_shift.sdc
}
set scan_enable scan_en
set clock_port core_clk

# Floorplan: 2000 sites by 267 rows, 108.0 x 72.09 um, in a die with a 0.54 um margin
set core_sites 2000
set core_rows 267
set core_margin 0.540
set utilization_target 54.0
set macro_edge_rule 14.0
set pin_layer M4

# Keep-out rings around macros (no rows), and a strip on each macro's pin edge that global placement
# leaves free for the hold buffers of the SRAM inputs
set macro_keepout 1.080
set hold_strip 3.024

# Power grid
set strap_pitch 5.400

# Placement
set place_density 0.64
set hold_margin 5

# Scan: four chains on core_clk, scan_in[j] to scan_out[j]
set scan_domains {core_clk {0 1 2 3}}
set scan_in_port scan_in
set scan_out_port scan_out

# Routing
set min_routing_layer M2
set max_routing_layer M6
set top_supply_layer M6

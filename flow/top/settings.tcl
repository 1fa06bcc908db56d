# Top level settings, by stage

# Constraints
set sdc_files {
  func constraints/iqp_top_func.sdc
  shift constraints/iqp_top_shift.sdc
}
set scan_enable scan_en
set clock_port core_clk

# Hardened partition: abstract and one Liberty view per corner, written by flow/top/carrier_views.tcl
set blocks {iqp_carrier}
set block_views $::env(BLOCK_VIEWS)

# Floorplan: 3354 sites by 1320 rows, 181.116 x 356.4 um, in a die with a 0.54 um margin.
# The width is the port strip (15 um), the partition (109.08 um), the spine gap (7 um) and the east
# region (50 um). The height is the column of four partitions (73.17 um) and three 11.88 um channels,
# 328.32 um, with 14 um clear above and below.
set core_sites 3354
set core_rows 1320
set core_margin 0.540
set utilization_target 52.0
set macro_edge_rule 14.0
set pin_layer M4
set port_strip 15.0
set spine_gap 7.0
set channel_limit 12.0
set arbiter_width 12.0
set fifo_gap 10.0

# Keep-out rings around the partitions and SRAMs (no rows)
set macro_keepout 1.080

# Power grid: the partitions' pitch for M5 and M6, and M7 straps that cross the partitions' M6 pins
set strap_pitch 5.400
set top_strap_pitch 10.800

# Placement
set place_density 0.60
set hold_margin 5

# Scan: chains 16 to 19 on core_clk and 20 on phy_clk, scan_in[j] to scan_out[j]
set scan_domains {core_clk {16 17 18 19} phy_clk {20}}
set scan_in_port scan_in
set scan_out_port scan_out

# Routing
set min_routing_layer M2
set max_routing_layer M7
set top_supply_layer M7

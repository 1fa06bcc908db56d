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

# Floorplan: 3240 sites by 1298 rows, 174.96 x 350.46 um, in a die with a 0.54 um margin.
# The height is the column of four partitions (71.55 um each) with three 11.88 um channels, 321.84 um,
# and 14 um clear above and below, plus two rows for place_macro, which moves each partition by up to
# 48 nm to put its pins on the tracks. The width then gives 52% for the partitions (30,446 um2), the
# SRAMs (913 um2) and the top's cells at 1.3 times their synthesized area (480 um2). West to east that
# is the port strip (15 um), the partition (106.38 um), the spine gap (7 um) and 46.6 um for the top's
# logic.
set core_sites 3240
set core_rows 1298
set core_margin 0.540
set utilization_target 52.0
set macro_edge_rule 14.0
set pin_layer M4
set pin_sides {
  west {car* core_clk core_rst_n scan_en {scan_in\[[0-9]\]} {scan_in\[1[0-9]\]} {scan_out\[[0-9]\]} {scan_out\[1[0-9]\]}}
  east {phy_* {scan_in\[20\]} {scan_out\[20\]}}
}
set macro_pin_sides {iqp_carrier east fakeram7_256x32 west fakeregfile_128x64 west}
set port_strip 15.0
set spine_gap 7.0
set channel_limit 12.0
set arbiter_width 10.0
set fifo_gap 10.0

# Utilization band (percent) that the check holds each checkpoint to. The partitions and SRAMs are 97%
# of it, so the band is narrow.
set utilization_band {
  4_1_global {51.0 53.0}
  4_place {51.0 53.0}
  5_cts {51.0 53.0}
  6_final {51.0 53.0}
}

# Keep-out rings around the partitions and SRAMs (no rows), and a strip on each one's pin edge that
# global placement leaves free for the hold buffers of its inputs
set macro_keepout 1.080
set hold_strip 3.024

# Power grid: the partitions' pitch for M5 and M6, and M7 straps that cross the partitions' M6 pins.
# The M7 pitch is the partitions' own strap pitch: at twice that, static drop reached 2.0% inside a
# partition (0.8% of it the partition's own), against 1.5% for the whole.
set strap_pitch 5.400
set top_strap_pitch 5.400

# Spare cells: one cluster (4.7 um wide, 1.22 um2) in each 15 um tile that holds some of the top's own
# logic after global placement, a port pin, or a stretch of a channel between partitions, where the long
# nets from the west pins get their buffers. None goes over the partitions, which carry their own. The
# reach binds here: a cell in a tile's corner is 15 um from the tile's centre and the flop sits 1.7 um
# off it, which leaves 3.3 um of the 20 um for points moved out of a keep-out and for repair buffers
# that land in an empty tile (at 16 um one hold buffer in the spine gap was 20.8 um from a spare flop).
# The share does not bind: the top's 450 um2 of cells need only 12 clusters for 3%.
set spare_pitch 15.0
set spare_tiles occupied

# For the B1 mute: four spare flops with their next-state and reset gates beside TOP_CTRL's register, and
# a gating AND2 with two delay gates beside each slot_sel register. Without them the change takes the
# grid's clusters there, and 386 cells around TOP_CTRL were left without a free spare flop within 20 um.
set spare_focus {}
lappend spare_focus {^run(\$|$)} [lmap name {SDFHx1 SDFHx1 SDFHx1 SDFHx1 AOI22x1 AOI22x1 AOI22x1 AOI22x1
  AND2x2 AND2x2 AND2x2 AND2x2 INVx1} {string cat $name _ASAP7_75t_L}]
for {set carrier 0} {$carrier < 4} {incr carrier} {
  lappend spare_focus "^(u_slot_schedule\\.)?slot_sel(_q)?\\\[$carrier\\\](\\\$|\$)" \
    [lmap name {AND2x2 NAND4xp25 NOR4xp25} {string cat $name _ASAP7_75t_L}]
}

# Placement
set place_density 0.60

# Hold repair keeps 40 ps in hand, because the extracted delay of the long wires from the west pins
# came out up to 31 ps below the global-route estimate. Setup repair keeps 60 ps at SS, which hold
# repair may not take. The partitions' views leave out their internal OCV, so a path into a partition
# reads about 45 ps better here than in flat timing: with 20 ps kept, a hold cell on a stream input
# left flat setup 7.5 ps short.
set hold_margin 40
set setup_margin 60
set hold_guarded_ports {}

# Clock tree: core_clk by flow/top/clock_tree.tcl, a trunk along the middle channel to a spine in the gap
# east of the partitions, with the builder's register trees below taps on the trunk and spine, and a
# plain tree below phy_clk
set clock_tree_script $level_dir/clock_tree.tcl
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_sparse_buffer BUFx6f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 20

# Scan: chains 16 to 19 on core_clk and 20 on phy_clk, scan_in[j] to scan_out[j]. Chains 0 to 15
# pass straight through to the partitions.
set scan_chains 5
set scan_domains {core_clk {16 17 18 19} phy_clk {20}}
set scan_in_port scan_in
set scan_out_port scan_out

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set top_supply_layer M7
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# Carrier partition settings, by stage

# Constraints
set sdc_files {
  func constraints/iqp_carrier_func.sdc
  shift constraints/iqp_carrier_shift.sdc
}
set scan_enable scan_en
set clock_port core_clk

# Floorplan: 1950 sites by 261 rows, 105.30 x 70.47 um, in a die of 106.38 x 71.55 um
set core_sites 1950
set core_rows 261
set core_margin 0.540
set utilization_target 54.0
set macro_edge_rule 14.0
set pin_layer M4
set pin_sides {
  west {s_* scan_*}
  east {word_* cfg_* status* core_clk rst_n}
}
set macro_pin_sides {fakeram7_128x64 west fakeregfile_128x64 east}

# Utilization band (percent) that the check holds each checkpoint to. The tree, the hold buffers and
# the port buffers take the end of the flow to about the target.
set utilization_band {
  4_1_global {48.0 54.0}
  4_place {49.0 55.0}
  5_cts {50.0 55.0}
  6_final {53.0 56.0}
}

# Keep-out rings around macros (no rows), and a strip on each macro's pin edge that global placement
# leaves free for the hold buffers of the SRAM inputs
set macro_keepout 1.080
set hold_strip 3.024

# Power grid: M5 and M6 straps, the M5 pairs from 0.3 um into the core
set strap_pitch 5.400
set strap_offset 0.300

# Spare cells: clusters on an 8.5 um grid, and for the saturation change one lane's detect and OR
# gates beside each half of the compressor's input register
set spare_pitch 8.5
set spare_focus {
  {^u_compressor\.input_data\[([0-9]|1[0-5])\]} {NOR4xp25_ASAP7_75t_L NOR4xp25_ASAP7_75t_L NOR4xp25_ASAP7_75t_L
    NOR4xp25_ASAP7_75t_L NAND4xp25_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L}
  {^u_compressor\.input_data\[(1[6-9]|2[0-9]|3[01])\]} {NOR4xp25_ASAP7_75t_L NOR4xp25_ASAP7_75t_L NOR4xp25_ASAP7_75t_L
    NOR4xp25_ASAP7_75t_L NAND4xp25_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L}
}

# Placement and repair. Hold repair keeps 12 ps at FF, because the block reads 4 to 6 ps worse inside
# the top and global-route estimates read up to 11 ps below placement ones. Setup repair keeps 20 ps
# at SS, which hold repair may not take: hold buffers on the word_grant paths once left 0.7 ps.
set place_density 0.64
set hold_margin 12
set setup_margin 20
set hold_guarded_ports {word_grant}

# Clock tree: LVT buffers and leaf clusters of about 20 flops, which put the mean insertion delay
# near 265 ps at SS, inside the partition's 280 ps
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 20

# Scan: four chains on core_clk, scan_in[j] to scan_out[j]
set scan_chains 4
set scan_domains {core_clk {0 1 2 3}}
set scan_in_port scan_in
set scan_out_port scan_out

# Routing: signals and supplies on M1 to M6 only, clocks from M4 up
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set top_supply_layer M6

# Capacity held back for the detailed router. At 0.25 on every layer global routing had no overflow,
# with M2 at 40% of its capacity, M3 at 33% and M4 to M6 at 5 to 16%. M2 carries the pin access, so
# it gives up half, which moves a fifth of its demand up to M4.
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

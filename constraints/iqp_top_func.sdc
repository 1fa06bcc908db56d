# iqp_top, functional mode (ps, fF)

# Clocks
set core_period 943.4
set phy_period 2857.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name phy_clk -period $phy_period [get_ports phy_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 86 [get_clocks phy_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk phy_clk}]

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slew: sign-off holds the library's 320 ps. The flow repairs to 280 ps, because the long nets across
# the channels came out up to 40 ps slower routed than estimated (one of 147 um reached 322 ps at SS).
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_transition 280 [current_design]
}

# Derates
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The schedule and FIFO macros have a typical view only, so they get 10% at every corner.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# Port budgets count from the mean arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set phy_outside [at_mean_arrival phy_clk]

# Carrier streams from the DFE
set stream_inputs [get_ports {car*_tdata* car*_tvalid car*_tuser car*_tlast}]
set_input_delay {*}$core_outside -max 425 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 425 [get_ports car*_tready]
set_output_delay {*}$core_outside -min 0 [get_ports car*_tready]

# PHY adapter
set phy_outputs [get_ports {phy_data* phy_valid phy_sof}]
set_output_delay {*}$phy_outside -max 1430 $phy_outputs
set_output_delay {*}$phy_outside -min 0 $phy_outputs

# Scan ports, at 30% of their clock's period
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_delay [expr {0.30 * $core_period}]
set phy_scan_delay [expr {0.30 * $phy_period}]
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$phy_outside -max $phy_scan_delay [get_ports {scan_in[20]}]
set_input_delay {*}$phy_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$phy_outside -max $phy_scan_delay [get_ports {scan_out[20]}]
set_output_delay {*}$phy_outside -min 0 [get_ports {scan_out[20]}]
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Resets
# Both resets assert asynchronously and release through a synchronizer in their own domain. The wire to
# the synchronizer is bounded to one cycle of its clock, and the removal check is dropped because the
# synchronizer retimes the release.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$phy_outside 0 [get_ports phy_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $phy_period -ignore_clock_latency -from [get_ports phy_rst_n]
set_false_path -hold -from [get_ports phy_rst_n]

# Crossings between core_clk and phy_clk
# Every signal between the output FIFO's two sides lands on the first stage of a two-flop synchronizer.
# Each crossing is bounded to one core_clk period without clock latency, and its hold check is dropped.
# The entries themselves cross inside the FIFO macros, whose view has no arc from write_clk to the
# read data, so no timing path exists there. They are read only after the Gray count has published them.

# write_up is a level that holds until the read side answers on read_up.
set write_up_sync [get_pins u_out_fifo.u_read.u_sync_write_up.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $write_up_sync
set_false_path -hold -from [get_clocks core_clk] -to $write_up_sync

# The write side's frame count is Gray coded, so the bound keeps its two bits within one read cycle.
set write_gray_sync [get_pins u_out_fifo.u_read.g_sync_write_gray*.u_sync.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $write_gray_sync
set_false_path -hold -from [get_clocks core_clk] -to $write_gray_sync

# read_up and read_reset are levels that hold until the write side answers on write_up.
set read_link_sync [get_pins {u_out_fifo.u_write.u_sync_read_up.stage1*/D u_out_fifo.u_write.u_sync_read_reset.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks phy_clk] -to $read_link_sync
set_false_path -hold -from [get_clocks phy_clk] -to $read_link_sync

# The read side's frame count is Gray coded like the write side's.
set read_gray_sync [get_pins u_out_fifo.u_write.g_sync_read_gray*.u_sync.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks phy_clk] -to $read_gray_sync
set_false_path -hold -from [get_clocks phy_clk] -to $read_gray_sync

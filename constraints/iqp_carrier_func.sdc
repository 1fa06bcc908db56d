# Carrier partition, functional mode
create_clock -name core_clk -period 943.4 [get_ports core_clk]

# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] iqp_carrier_common.sdc]

# Grant loop. Inside the partition word_ready and word_data get 150 ps from their flops' clock pin, and
# word_grant gets 350 ps to its flops. Each end also carries its register's clock offset from the
# mean (up to 47 ps, 5% of the period). The top keeps 250 ps and the other 71 ps of the 165 ps slice
# for skew and detours, and the tool takes the 28 ps of uncertainty.
set_output_delay {*}$outside -max 718.4 [get_ports {word_ready word_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {word_ready word_data[*]}]
set_input_delay {*}$outside -max 518 [get_ports word_grant]
set_input_delay {*}$outside -min 0 [get_ports word_grant]

# Carrier stream from the DFE: 425 ps at the block pin, then 45 ps for the top's input cell, port
# buffer and the 15 um strip to the partition's west edge. tready goes back the same way.
set_input_delay {*}$outside -max 470 [get_ports {s_tdata[*] s_tvalid s_tuser s_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {s_tdata[*] s_tvalid s_tuser s_tlast}]
set_output_delay {*}$outside -max 470 [get_ports s_tready]
set_output_delay {*}$outside -min 0 [get_ports s_tready]

# Configuration, flags and reset run between partition flops and top flops up to about 150 um away.
# The top gets 350 ps each way, so paths that cross the partition from its west third keep 565 ps.
set_input_delay {*}$outside -max 350 [get_ports {cfg_ready rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_ready rst_n}]
set_output_delay {*}$outside -max 350 [get_ports {cfg_valid cfg_addr[*] cfg_data[*] status[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_addr[*] cfg_data[*] status[*]}]

# Scan ports at 30% of the period, as at the top
set_input_delay {*}$outside -max 283 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 283 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Carrier partition, scan shift mode
create_clock -name core_clk -period 5000 [get_ports core_clk]

# Every flop shifts, and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] iqp_carrier_common.sdc]

# Every port at 30% of the tester's period, as at the top
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 1500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 1500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

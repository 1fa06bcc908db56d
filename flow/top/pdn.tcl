# Top power grid: own rails and M5/M6 straps, M7 over the whole die as the block's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
# M5 and M6 stop at the partitions, whose abstracts block those layers. M7 runs over the partitions.
define_pdn_grid -name core -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$top_strap_pitch / 2 - 0.544}] \
  -pitch $top_strap_pitch -offset 2.000 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays put their cuts 34 nm apart, closer than the deck's 45 nm.
set v6_cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAMs: the M5 straps land on their M4 supply bars
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeregfile_128x64} \
  -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions: the M7 straps land on their M6 supply pins
define_pdn_grid -name partition -macro -cells $blocks
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Top power grid: own rails and M5/M6 straps, M7 over the whole die as the block's supply pins
set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M5 and M6 stop at the partitions, whose abstracts block those layers. M7 runs over the partitions
# and carries the supply of the whole block.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays put cuts 34 nm apart, under the deck's 45 nm spacing.
set v6_cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAMs: their M4 rails join the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeregfile_128x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions: their M6 supply pins join the M7 straps
define_pdn_grid -name partition -macro -cells iqp_carrier -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb

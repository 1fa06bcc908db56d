# ASAP7 views, read where the flow installation keeps them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Standard cells of one corner (SS, TT or FF) and one threshold flavor (LVT, RVT or SLVT)
proc cell_libs {corner flavor} {
  global liberty_dir
  set libs {}
  foreach group {AO OA SIMPLE} {
    lappend libs $liberty_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_211120.lib.gz
  }
  lappend libs $liberty_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  lappend libs $liberty_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  return $libs
}

# Macros: the fakeram views have one (typical) Liberty, read at every corner
proc macro_lef {name} {
  return $::platform_dir/lef/$name.lef
}
proc macro_lib {name} {
  return $::liberty_dir/$name.lib
}

# Flavors: synthesis maps to the first two, repair may also use SLVT
set synth_flavors {LVT RVT}
set repair_flavors {LVT RVT SLVT}

# Cells kept out of synthesis and repair. The tiny xp and x1p cells crowd the pins, SDF and ICG
# cells are placed only on purpose, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Port buffer, scan and tie cells
set port_buffer BUFx2_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Spare gates of one cluster, beside one scan flop. Two NOR4 a cluster, because the planned
# saturation change needs eight of them near one register.
set spare_gates [lmap name {NAND2x1 NOR2x1 AOI22x1 OAI22x1 INVx1 AND2x2 NOR4xp25 NOR4xp25 NAND4xp25} {
  string cat $name _ASAP7_75t_L
}]

# Fill: plain fillers, down to one site, so that every row is filled
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

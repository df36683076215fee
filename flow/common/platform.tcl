# ASAP7 platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Technology and cell views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# Threshold voltages, primary first
set vt_flavors {LVT SLVT}
set vt_suffix [dict create LVT _L SLVT _SL]

# Corners: slow, typical, fast
set corner_names {SS TT FF}
set corner_roles [dict create SS slow TT typical FF fast]

proc liberty_files {corner vt} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

proc corner_liberty_files {corner} {
  global vt_flavors
  set files {}
  foreach vt $vt_flavors {
    lappend files {*}[liberty_files $corner $vt]
  }
  return $files
}

# Cells kept out of mapping and repair
# The platform bars the fractional drive strengths to ease routing. DFFHQx4
# has no scan twin, so every flop must map to DFFHQN. Scan flops and clock
# gates enter the netlist only by scan insertion and by the RTL.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# Special cells
set site_name asap7sc7p5t
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set fill_cells {
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
}

# Scan flop for each plain flop
set scan_twins [dict create \
  DFFHQNx1 SDFHx1 \
  DFFHQNx2 SDFHx2 \
  DFFHQNx3 SDFHx3]

# Routing and pin layers
set min_routing_layer M2
set max_routing_layer M5
set pin_layer_horizontal M4
set pin_layer_vertical M5

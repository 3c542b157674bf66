# ASAP7 views used by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
}

# Liberty by corner
# LVT is the working flavour and SLVT is there for repair_timing to swap in.
# Only the RVT register library is read, for the clock gate that the RTL
# instantiates by name. The flow times at SS and FF, and the typical corner
# serves the partition's third timing view.
foreach corner {SS TT FF} {
  set key [string tolower $corner]
  set libs($key) {}
  foreach vt {LVT SLVT} {
    lappend libs($key) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libs($key) $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
}

# The SRAM views are typical only, so both corners read the same file
set sram_libs {}
foreach master $sram_masters {
  lappend sram_libs $lib_dir/$master.lib
}

# Synthesis maps onto slow-corner LVT
set synth_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set synth_extra_libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and the fractional drives congest the pins.
# Synthesis leaves scan and gating to the flow, and repair may add no plain
# register after the scan swap.
set synth_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN* *_ASAP7_75t_R}

# Rows, tracks and cells
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl

# RTL of a level, in the order that its design file lists it
proc design_files {path} {
  exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" $path
}

# Filler, extraction and streaming
# The filler placer fills a gap only with cells of its neighbours' threshold
# voltage, so every flavor's fillers are listed.
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]

# ASAP7 platform, read where it lies

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# Vt flavours; the first gives flops, ties and clock buffers
set vt_flavours {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}

# physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
set macro_cells {fakeram_256x128 fakeregfile_64x64}
set macro_lefs [lmap macro $macro_cells { string cat $platform_dir/lef/$macro.lef }]

# Liberty of the standard cells by corner
set cell_liberty [dict create]
foreach corner {SS TT FF} {
  set files {}
  foreach vt $vt_flavours {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] family date
      lappend files $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend files $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  dict set cell_liberty $corner $files
}

# The macros have one typical view, used at every corner and derated in the SDC.
set macro_liberty [lmap macro $macro_cells { string cat $library_dir/$macro.lib }]

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin; the SDF and ICG cells are placed only by name
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L

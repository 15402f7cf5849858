set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set vt_tags {LVT L SLVT SL RVT R}
set sram_names {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}
set sram_lefs [lmap name $sram_names { file join $lef_dir $name.lef }]

# the SRAM views are typical-only, so every corner reads the same file
set sram_libs [lmap name $sram_names { file join $lib_dir $name.lib }]

proc cell_lef {flavour} {
  global lef_dir vt_tags
  return $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $flavour]_1x_220121a.lef
}

proc cell_libs {flavour corner} {
  global lib_dir
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
  lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  return $files
}

# cells
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L

# DFFHQx4 has no scan twin, SDF and ICG are placed by the flow itself, and the
# fractional and xp sizes are kept out for pin access
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# wire RC for estimates before routing
proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

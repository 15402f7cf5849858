source flow/load.tcl

set corner $::env(CORNER)
read_db $build/3_place.odb
read_libraries [list $corner]
set ::timing_views 1
read_constraints constraints/$design.func.sdc
set_platform_rc
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}

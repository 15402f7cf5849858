source flow/load.tcl

load_stage 2_floorplan.odb

# checks that CI relies on
check_timing_setup
check_macros
check_supplies floorplan

# every port that switches gets its own buffer at the edge
buffer_ports -inputs -outputs

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

# reports
write_area_report gpl
write_timing_reports gpl

write_db $build/3_gpl.odb

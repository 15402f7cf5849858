# a round of the shorts repair: detailed routing on the guides of the round,
# from the routed wires of every other net
source flow/load.tcl
source flow/${design}_route.tcl
load_stage $::env(SHORTS_GUIDED) 1
detailed_route -droute_end_iter $route_end_iteration -output_drc $::env(SHORTS_DRC) -verbose 1
check_antennas
write_db $build/$::env(SHORTS_ROUTED)

# a round of the shorts repair: the shorted nets lose their wires, and the
# global router guides them again with no capacity on the shorted layer
# around each marker
source flow/load.tcl
source flow/${design}_route.tcl
load_stage $::env(SHORTS_INPUT) 1
set block [ord::get_db_block]
foreach name $::env(SHORTS_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "shorts: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach region $::env(SHORTS_REGIONS) {
  lassign $region layer x0 y0 x1 y1
  set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
  puts "shorts: no $layer capacity for the router in $x0 $y0 $x1 $y1"
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_args [expr {[info exists global_router_args] ? $global_router_args : {}}]
global_route -congestion_iterations [expr {[info exists global_route_rounds] ? $global_route_rounds : 100}] \
  {*}$route_args
foreach name $::env(SHORTS_NETS) {
  set layers {}
  foreach guide [[$block findNet $name] getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts "shorts: $name guides by layer $layers"
}
write_db $build/$::env(SHORTS_GUIDED)

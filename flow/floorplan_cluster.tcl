source flow/load.tcl

# the engine's reserved bands, from its own settings
set engine_settings [interp create]
$engine_settings eval {source flow/mlse_engine.tcl}
foreach name {band_offset band_height band_pitch} {
  set $name [$engine_settings eval [list set $name]]
}
interp delete $engine_settings

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints constraints/$design.func.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

# engines, found by master and numbered by their instance name
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlse_engine" && [regexp {g_engine\W*(\d+)\W*\.u_engine$} [$inst getName] -> e]} {
    dict set engines $e $inst
  }
}
set count [dict size $engines]
if {$count < 6 || $count % 2} {
  error "found $count engines"
}
set columns [expr {$count / 2}]
set master [[dict get $engines 0] getMaster]
set engine_width [expr {[$master getWidth] / double($dbu)}]
set engine_height [expr {[$master getHeight] / double($dbu)}]

# die from the engine rows, the channels, the spine and the margins
set south_y [snap_up $engine_margin $row_height]
set spine_y [expr {$south_y + $engine_height}]
set north_y [snap_down [expr {$spine_y + $spine_height}] $row_height]
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
  lappend column_x [snap_up [expr {$engine_margin + $column * ($engine_width + $engine_gap)}] $engine_x_grid]
}
set die_width [snap_up [expr {[lindex $column_x end] + $engine_width + $engine_margin}] $engine_x_grid]
set die_height [snap_up [expr {$north_y + $engine_height + $engine_margin}] $row_height]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: %d engines of %.2f x %.2f um, die %.2f x %.2f um, spine %.2f um" \
  $count $engine_width $engine_height $die_width $die_height [expr {$north_y - $spine_y}]]

# ties get one cell per load
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$pin
}

# north row R0 with the port edge down, south row MX with the port edge up
dict for {e inst} $engines {
  set x [lindex $column_x [expr {$e % $columns}]]
  if {$e < $columns} {
    set y $north_y
    set orient [dict get $row_orient north]
  } else {
    set y $south_y
    set orient [dict get $row_orient south]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
check_macros

# the engines' reserved M6 bands continue across the channels of each row
set m6 [[ord::get_db_tech] findLayer M6]
foreach row {north south} {
  for {set bottom $band_offset} {$bottom < $engine_height} {set bottom [expr {$bottom + $band_pitch}]} {
    set top [expr {min($bottom + $band_height, $engine_height)}]
    if {$row eq "north"} {
      set y0 [expr {$north_y + $bottom}]
      set y1 [expr {$north_y + $top}]
    } else {
      set y0 [expr {$spine_y - $top}]
      set y1 [expr {$spine_y - $bottom}]
    }
    odb::dbObstruction_create $block $m6 0 [expr {round($y0 * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}

# ports by edge, centred on the spine (west, east) or on the AHB-Lite channel (south)
set spine_centre [expr {($spine_y + $north_y) / 2}]
set channel_west [expr {[lindex $column_x $south_channel] + $engine_width}]
set channel_centre [expr {($channel_west + [lindex $column_x [expr {$south_channel + 1}]]) / 2}]
set placed 0
dict for {edge groups} $pin_edges {
  set pins {}
  foreach group $groups {
    set members {}
    foreach name $group {
      set ports {}
      foreach term [$block getBTerms] {
        if {[regexp [format {^%s(\[\d+\])?$} $name] [$term getName]]} {
          lappend ports [$term getName]
        }
      }
      if {![llength $ports]} {
        error "pin group member $name matches no port"
      }
      lappend members {*}[lsort -dictionary $ports]
    }
    lappend pins $members
  }
  set listed [llength [concat {*}$pins]]
  set span [expr {($listed - 1) * $pin_pitch + ([llength $pins] - 1) * $pin_group_gap}]
  set position [expr {($edge eq "south" ? $channel_centre : $spine_centre) - $span / 2}]
  set layers [dict get $edge_layers $edge]
  set index 0
  foreach group $pins {
    foreach name $group {
      set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
      set grid [$block findTrackGrid $layer]
      set width [expr {[$layer getWidth] / double($dbu)}]
      if {$edge eq "south"} {
        lassign [$grid getGridPatternX 0] origin lines step
        set track [expr {($origin + $step * round(($position * $dbu - $origin) / double($step))) / double($dbu)}]
        set location [list $track [expr {4 * $width}]]
        set size [list $width [expr {8 * $width}]]
      } else {
        lassign [$grid getGridPatternY 0] origin lines step
        set track [expr {($origin + $step * round(($position * $dbu - $origin) / double($step))) / double($dbu)}]
        set x [expr {$edge eq "west" ? 4 * $width : $die_width - 4 * $width}]
        set location [list $x $track]
        set size [list [expr {8 * $width}] $width]
      }
      place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
        -force_to_die_boundary -placed_status
      set position [expr {$position + $pin_pitch}]
      incr index
      incr placed
    }
    set position [expr {$position + $pin_group_gap}]
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "pin groups place $placed of [llength [$block getBTerms]] ports"
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54

# supplies; the grid itself is built with the top's power plan
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# scan flops
set swapped [replace_scan_flops]
global_connect

set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, %d engines of %.2f x %.2f um, spine %.2f um" \
  $die_width $die_height $count $engine_width $engine_height [expr {$north_y - $spine_y}]]
puts $report "scan flops $swapped"
close $report

write_db $build/2_floorplan.odb

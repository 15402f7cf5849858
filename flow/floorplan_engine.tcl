source flow/load.tcl

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints constraints/$design.func.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# core size from the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $core_aspect) / $site_width)}]
set core_height [expr {$macro_y_grid * ceil($core_width * $core_aspect / $macro_y_grid)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# ties get one cell per load
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$pin
}

# macros
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro query $master $pattern found [llength $found] instances"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set dbu [$block getDbUnitsPerMicron]
set channels {}
foreach {column macros} $macro_columns {
  set orient [dict get $column_orient $column]
  set y $y0
  foreach macro $macros {
    set inst [find_macro {*}$macro]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$column eq "west"} {
      set x $x0
      lappend channels [list [expr {$x + $width}] $y [expr {$x + $width + $pin_channel}] [expr {$y + $height}]]
    } else {
      set x [expr {$x0 + [snap [expr {$x1 - $width - $x0}] $site_width]}]
      lappend channels [list [expr {$x - $pin_channel}] $y $x [expr {$y + $height}]]
    }
    place_at $inst $x $y $orient
    set y [expr {$y0 + $macro_y_grid * ceil(($y + $height - $y0) / $macro_y_grid - 1e-6)}]
  }
}
set east_top $y

# the decision memory closes the east column at the far end, beside the traceback
set inst [find_macro {*}$far_macro]
set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
set x [expr {$x0 + [snap [expr {$x1 - $width - $x0}] $site_width]}]
set y [expr {$y0 + [snap [expr {$y1 - $height - $y0}] $macro_y_grid]}]
if {$y < $east_top} {
  error "the east column does not fit: the decision memory would start at $y below $east_top"
}
place_at $inst $x $y [dict get $column_orient east]
lappend channels [list [expr {$x - $pin_channel}] $y $x [expr {$y + $height}]]
check_macros

# a soft channel at each pin side keeps global placement out and leaves room for hold buffers
foreach channel $channels {
  lassign $channel a0 b0 a1 b1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($a0 * $dbu)}] [expr {round($b0 * $dbu)}] [expr {round($a1 * $dbu)}] [expr {round($b1 * $dbu)}]]
  $blockage setSoft
}

# ports
set die_width [expr {$x1 + $core_margin}]
set pins {}
foreach group $pin_groups {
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
if {$listed != [llength [$block getBTerms]]} {
  error "pin groups list $listed of [llength [$block getBTerms]] ports"
}

# pin centres go on the tracks of their layer
set span [expr {($listed - 1) * $pin_pitch + ([llength $pins] - 1) * $pin_group_gap}]
set x [expr {($die_width - $span) / 2.0}]
set index 0
foreach group $pins {
  foreach name $group {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin lines step
    set track [expr {($origin + $step * round(($x * $dbu - $origin) / double($step))) / double($dbu)}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    place_pin -pin_name $name -layer $layer -location [list $track [expr {4 * $width}]] \
      -pin_size [list $width [expr {8 * $width}]] -force_to_die_boundary -placed_status
    set x [expr {$x + $pin_pitch}]
    incr index
  }
  set x [expr {$x + $pin_group_gap}]
}

# taps
lassign $macro_row_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# the M6 straps run in pairs between the reserved bands; an offset is the strap centre from the core edge
foreach {vdd vss} $m6_strap_centres {
  set offset [expr {fmod($vdd - $y0 + 10 * $band_pitch, $band_pitch)}]
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing [expr {$vss - $vdd - $m6_strap_width}] \
    -pitch $band_pitch -offset $offset -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAM supply pins are M4 bars across the macro, reached from the M5 straps
define_pdn_grid -name sram -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# reserved M6 bands
set die_height [expr {$y1 + $core_margin}]
set m6 [[ord::get_db_tech] findLayer M6]
for {set bottom $band_offset} {$bottom < $die_height} {set bottom [expr {$bottom + $band_pitch}]} {
  set top [expr {min($bottom + $band_height, $die_height)}]
  odb::dbObstruction_create $block $m6 0 [expr {round($bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($top * $dbu)}]
}

# scan flops
set swapped [replace_scan_flops]
global_connect

# reports
set report [open $build/reports/floorplan.txt w]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $report [format "synthesized cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "scan flops $swapped"
close $report

write_db $build/2_floorplan.odb

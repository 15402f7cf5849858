# the slew stage's second pass, sourced by flow/slew_eco.tcl in a session of
# its own on the routed first pass: hold after the first pass's clock edits.
# The first pass moves leaf clock drivers to the middle of their sinks and
# parts their sinks, which moves the clock arrival of their registers; in run
# record 24 it took hold at FF from +6.9 ps to -14.5 ps on shift paths inside
# the feed FIFO. The level's ECO settings serve here: its hold cells, corners,
# chain length, path count, setup margin and margin for paths on a hardened
# block; slew_eco_hold_margin is the margin for the rest
foreach name {hold_cells eco_hold_scenes eco_hold_chain eco_hold_paths eco_hold_setup_margin eco_hold_block_margin} {
  if {![info exists $name]} {
    error "slew eco: the hold pass needs $name from flow/${design}_route.tcl"
  }
}
extract_stage $input
write_timing_reports slew_eco_2_before

proc on_block {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  return [expr {$db_pin ne "NULL" && [[[$db_pin getInst] getMaster] isBlock]}]
}

set hold_pins {}
set hold_need {}
set ports 0
foreach scene $eco_hold_scenes {
  foreach path [find_timing_paths -path_delay min -group_path_count $eco_hold_paths -endpoint_path_count 1 \
    -slack_max [expr {max($slew_eco_hold_margin, $eco_hold_block_margin)}] -scenes $scene] {
    set pin [get_property $path endpoint]
    set margin $slew_eco_hold_margin
    if {[on_block $pin] || [on_block [get_property $path startpoint]]} {
      set margin $eco_hold_block_margin
    }
    if {[get_property $path slack] > $margin} continue
    set name [get_full_name $pin]
    if {[sta::sta_to_db_pin $pin] eq "NULL"} {
      puts "slew eco: $name is a port, left to the level above"
      incr ports
      continue
    }
    dict set hold_pins $name [sta::sta_to_db_pin $pin]
    dict set hold_need $name $scene [expr {$margin - [get_property $path slack]}]
  }
}
puts "slew eco: [dict size $hold_pins] endpoints within their hold margin"

if {![dict size $hold_pins]} {
  write_db $build/$output.odb
  report_routed slew_eco
  exit
}

# a cell's delay as the routed database has it: over up to ten of its
# instances with one sink, the least at each hold corner and the most at SS
proc cell_delay {master_name scene kind} {
  set found {}
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master_name"] {
    set output [get_pins -quiet [get_full_name $inst]/Y]
    if {$output eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $output]]] != 2} continue
    set path [lindex [find_timing_paths -through $output -path_delay $kind -group_path_count 1 -scenes $scene] 0]
    if {$path eq ""} continue
    set arrival {}
    foreach point [get_property $path points] {
      if {[get_full_name [get_cells -of_objects [get_property $point pin]]] eq [get_full_name $inst]} {
        lappend arrival [get_property $point arrival]
      }
    }
    if {[llength $arrival] == 2} {
      lappend found [expr {[lindex $arrival 1] - [lindex $arrival 0]}]
    }
    if {[llength $found] == 10} break
  }
  if {![llength $found]} {
    return ""
  }
  return [expr {$kind eq "min" ? [tcl::mathfunc::min {*}$found] : [tcl::mathfunc::max {*}$found]}]
}

set delays {}
foreach master_name $hold_cells {
  set entry [dict create setup [cell_delay $master_name SS max]]
  foreach scene $eco_hold_scenes {
    dict set entry $scene [cell_delay $master_name $scene min]
  }
  if {"" in [dict values $entry]} {
    puts "slew eco: $master_name has no instance to measure, left out"
    continue
  }
  puts "slew eco: $master_name delays $entry"
  dict set delays $master_name $entry
}
if {![dict size $delays]} {
  error "slew eco: no hold cell could be measured"
}

# the shortest chain that meets every corner within the setup room, else the
# longest that fits
set plan {}
set short 0
dict for {name iterm} $hold_pins {
  set setup_path [lindex [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1 -scenes SS] 0]
  set room [expr {$setup_path eq "" ? 1e9 : [get_property $setup_path slack] - $eco_hold_setup_margin}]
  set best ""
  set fallback ""
  for {set count 1} {$count <= $eco_hold_chain && $best eq ""} {incr count} {
    dict for {master_name entry} $delays {
      set setup_cost [expr {$count * [dict get $entry setup]}]
      if {$setup_cost > $room} continue
      set met 1
      dict for {scene need} [dict get $hold_need $name] {
        if {$count * [dict get $entry $scene] < $need} {
          set met 0
        }
      }
      if {$met} {
        set best [list $master_name $count]
        break
      }
      if {$fallback eq "" || $setup_cost > [lindex $fallback 2]} {
        set fallback [list $master_name $count $setup_cost]
      }
    }
  }
  if {$best eq ""} {
    incr short
    puts "slew eco: $name needs [dict get $hold_need $name] ps of hold with [format %.1f $room] ps of setup room,\
      [expr {$fallback eq "" ? "left as it is" : "takes [lrange $fallback 0 1]"}]"
    if {$fallback eq ""} continue
    set best [lrange $fallback 0 1]
  }
  lappend plan $iterm {*}$best
}

lassign $pass_buffer cell buffer_input buffer_output
set added {}
set index 0
foreach {iterm master_name count} $plan {
  set master [[ord::get_db] findMaster $master_name]
  lassign [$iterm getAvgXY] found x y
  for {set link 0} {$link < $count} {incr link} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master hold_slew_eco_$index]
    set buffered [odb::dbNet_create $block hold_net_slew_eco_$index]
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm $buffer_input] connect $net
    [$buffer findITerm $buffer_output] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set added [$buffer getName] $buffer
    incr index
  }
}
puts "slew eco: [dict size $hold_pins] endpoints short of hold, $short of them not met within setup, $index hold buffers"

legalize_only $added
check_placement
route_cells $added 5_4_slew_eco_hold_route
report_routed slew_eco

source flow/load.tcl
source flow/${design}_route.tcl
set eco_script [info script]

# a level whose detailed routing is left unfinished goes on without an ECO
if {[info exists eco_enabled] && !$eco_enabled} {
  read_db $build/5_2_route.odb
  write_db $build/5_3_eco.odb
  exit
}

# sign-off judges clock slew at TT, which no other stage loads, so the routed
# database is read here with all three corners
set corners {SS FF TT}

# the second pass takes the routed first pass in a session of its own and
# mends the hold that the rerouting moved
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set last_pass [expr {[info exists eco_passes] ? $eco_passes : 2}]
set input [expr {$pass == 1 ? "5_2_route" : "5_3_eco_routed"}]
set output [expr {$pass < $last_pass ? "5_3_eco_routed" : "5_3_eco"}]
read_db $build/$input.odb

# names of new cells and nets carry the pass after the first
proc eco_name {kind index} {
  global pass
  return [expr {$pass == 1 ? "${kind}_eco_$index" : "${kind}_eco${pass}_$index"}]
}
read_libraries $corners
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_dont_use $dont_use_cells
set_platform_rc
set_routing_layers -signal [dict get $routing_layers signal] -clock [dict get $routing_layers clock]
set block [ord::get_db_block]
source flow/clock_procs.tcl

# extraction drops the router's patches from the database in memory, so it
# runs in a session of its own
set ::env(STAGE) $input
set ::env(SPEF) $build/eco.spef
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
write_timing_reports [expr {$pass == 1 ? "eco_before" : "eco_${pass}_before"}]

# cells on the failing setup paths move to SLVT, whose cells have the
# footprints and pins of the LVT ones, so the routing stands and the
# extracted parasitics stay valid. The resizer's own repair stopped on this
# database, on routes rebuilt from the saved guides (RSZ-0074)
proc faster_flavour {master} {
  if {[regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL name]} {
    return [[ord::get_db] findMaster $name]
  }
  return NULL
}

set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $eco_margin -scenes SS]
  if {![llength $paths]} break
  set moved 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [faster_flavour [$inst getMaster]]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr moved
      }
    }
  }
  incr swapped $moved
  puts [format "eco: round %d, %d paths, %d cells to SLVT" $round [llength $paths] $moved]
  if {!$moved} break
  foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
  }
}
puts "eco: $swapped cells to SLVT"

# a level whose detailed routing is left unfinished takes the setup swaps
# alone, which keep its wires: the buffers and resized cells below would send
# their nets and neighbours back through the router
set buffering [expr {![info exists eco_routing] || $eco_routing}]
set resized {}
set added {}
set clock_slew_limit 60
if {$buffering} {
  # the slew limits are met with a margin of 5%, because rerouting the touched
  # nets moves their slews by a few picoseconds
  set slew_margin 0.05

  # pins within the margin of their max_transition, as {pin limit} in ps
  proc slew_violators {} {
    global slew_margin
    utl::redirectStringBegin
    report_check_types -max_slew -max_count 10000
    set report [utl::redirectStringEnd]
    set found {}
    foreach line [split $report "\n"] {
      if {![regexp {^\s*(\S+)\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)\s+\((VIOLATED|MET)\)} $line -> name limit slack]} continue
      if {$slack < $slew_margin * $limit} {
        lappend found $name $limit
      }
    }
    return $found
  }


  # slews are mended in every pass, or in the level's first eco_slew_passes
  set slew_passes [expr {[info exists eco_slew_passes] ? $eco_slew_passes : $last_pass}]
  if {$pass <= $slew_passes} {
    # drivers of nets over the slew limit move to SLVT first
    set drivers {}
    foreach {name limit} [slew_violators] {
      set driver [driver_pin [get_nets -of_objects [get_pins $name]]]
      if {$driver ne ""} {
        dict set drivers [get_full_name $driver] [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      }
    }
    set moved 0
    foreach inst [dict values $drivers] {
      set master [faster_flavour [$inst getMaster]]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr moved
      }
    }
    puts "eco: [dict size $drivers] drivers of nets near the slew limit, $moved to SLVT"

    # where a Vt swap is not enough, a slow driver takes the next drive strength,
    # and a net whose slew comes from its wire gets a buffer for its far sinks,
    # those beyond three quarters of the limit. A level may keep to the swaps
    # (eco_slew_repair swaps), which leave every wire where it is
    set slew_repair [expr {[info exists eco_slew_repair] ? $eco_slew_repair : "full"}]
    if {$slew_repair ni {full swaps}} {
      error "eco: eco_slew_repair is $slew_repair, not full or swaps"
    }
    set nets {}
    foreach {name limit} [expr {$slew_repair eq "full" ? [slew_violators] : {}}] {
      set net [get_nets -of_objects [get_pins $name]]
      if {[driver_pin $net] ne ""} {
        dict set nets [get_full_name $net] [list $net $limit]
      }
    }
    set index 0
    dict for {name entry} $nets {
      lassign $entry net limit
      set driver [driver_pin $net]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[pin_slew $driver SS] > $limit / 2} {
        set master [larger_master [$inst getMaster]]
        if {$master eq "NULL"} {
          puts "eco: no larger master for [$inst getName] ([[$inst getMaster] getName])"
          continue
        }
        puts "eco: [$inst getName] [[$inst getMaster] getName] to [$master getName] for slew on $name"
        $inst swapMaster $master
        dict set resized [$inst getName] $inst
        continue
      }
      set far {}
      foreach pin [get_pins -of_objects $net] {
        if {$pin ne $driver && [pin_slew $pin SS] > 0.75 * $limit} {
          lappend far [sta::sta_to_db_pin $pin]
        }
      }
      set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_[regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}]]
      set buffer [split_net [sta::sta_to_db_pin $driver] $far $master [eco_name slew $index]]
      puts "eco: [$buffer getName] ([$master getName]) takes [llength $far] far sinks of $name"
      lappend added $buffer
      incr index
    }

    # clock pins over the limit that sign-off sets at TT. A clock gate takes the
    # next size and a leaf buffer the tree's next buffer, but none grows beyond
    # the tree's largest, which keeps the clock driver spacing rule out of reach.
    # A leaf already at that size is split in two: by default the far half of
    # its sinks goes to a buffer that it drives (split), or to a copy of it fed
    # from its own input (copy), or the clock is left alone (none)
    set clock_mending [expr {[info exists eco_clock_mending] ? $eco_clock_mending : "split"}]
    if {$clock_mending ni {split copy none}} {
      error "eco: eco_clock_mending is $clock_mending, not split, copy or none"
    }
    set clock_slew_target [expr {$clock_slew_limit * (1 - $slew_margin)}]
    set split {}
    set index 0
    for {set round 0} {$round < 2 && $clock_mending ne "none"} {incr round} {
      set drivers {}
      set worst 0
      foreach pin [all_registers -clock_pins] {
        set slew [pin_slew $pin TT]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $clock_slew_target} continue
        set driver [driver_pin [get_nets -of_objects $pin]]
        if {$driver ne ""} {
          dict set drivers [get_full_name $driver] 1
        }
      }
      puts [format "eco: clock round %d, worst clock pin %.1f ps at TT, %d drivers of pins over %.1f ps" \
        $round $worst [dict size $drivers] $clock_slew_target]
      if {![dict size $drivers]} break
      foreach name [dict keys $drivers] {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set inst [$iterm getInst]
        set master [larger_clock_master [$inst getMaster]]
        if {$master ne "NULL"} {
          puts "eco: [$inst getName] [[$inst getMaster] getName] to [$master getName] for clock slew"
          $inst swapMaster $master
          dict set resized [$inst getName] $inst
          continue
        }
        if {[dict exists $split [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
          puts "eco: [$inst getName] ([[$inst getMaster] getName]) is left as it is"
          continue
        }

        if {$clock_mending eq "copy"} {
          set buffer [clone_leaf $iterm [eco_name clock $index]]
        } else {
          set buffer [split_leaf $iterm [eco_name clock $index]]
        }
        puts "eco: [$buffer getName] takes [expr {[llength [[[$buffer findITerm Y] getNet] getITerms]] - 1}] sinks of [$inst getName]"
        dict set split [$inst getName] 1
        dict set split [$buffer getName] 1
        lappend added $buffer
        incr index
      }
    }
  }

  # each endpoint short of hold gets a buffer in front of its pin. The resized
  # clock buffers and the rerouting of their nets moved hold at FF by up to
  # 2 ps after extraction, so endpoints within 4 ps of it get one too, or
  # within the level's own eco_hold_margin. A level may name the corners to
  # judge, the cells to use and the longest chain of them; an endpoint then
  # gets the shortest chain that meets hold at each corner, within its setup
  # slack at SS less eco_hold_setup_margin
  if {![info exists eco_hold_margin]} {
    set eco_hold_margin 4
  }
  lassign $pass_buffer cell buffer_input buffer_output
  set hold_scenes [expr {[info exists eco_hold_scenes] ? $eco_hold_scenes : {FF}}]
  set hold_masters [expr {[info exists eco_hold_masters] ? $eco_hold_masters : [list $cell]}]
  set hold_chain [expr {[info exists eco_hold_chain] ? $eco_hold_chain : 1}]
  set hold_paths [expr {[info exists eco_hold_paths] ? $eco_hold_paths : 200}]
  # a path that starts or ends on a hardened block is read from the block's
  # timing view, and may be judged with a margin of its own,
  # eco_hold_block_margin, since flat timing of both levels reads such paths
  # shorter than the view does; a level may keep it to the passes from
  # eco_hold_block_pass on
  set block_margin $eco_hold_margin
  if {[info exists eco_hold_block_margin] &&
      $pass >= [expr {[info exists eco_hold_block_pass] ? $eco_hold_block_pass : 1}]} {
    set block_margin $eco_hold_block_margin
  }
  proc on_block {pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    return [expr {$db_pin ne "NULL" && [[[$db_pin getInst] getMaster] isBlock]}]
  }
  set hold_pins {}
  set hold_margins {}
  set hold_need {}
  set block_paths 0
  foreach scene $hold_scenes {
    foreach path [find_timing_paths -path_delay min -group_path_count $hold_paths -endpoint_path_count 1 \
      -slack_max [expr {max($eco_hold_margin, $block_margin)}] -scenes $scene] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set margin $eco_hold_margin
      if {[on_block $pin] || [on_block [get_property $path startpoint]]} {
        set margin $block_margin
      }
      if {[get_property $path slack] > $margin} continue
      if {[sta::sta_to_db_pin $pin] eq "NULL"} {
        puts "eco: $name is a port, left to the level above"
        continue
      }
      if {$margin != $eco_hold_margin} {
        incr block_paths
      }
      dict set hold_pins $name [sta::sta_to_db_pin $pin]
      dict set hold_margins $name $margin
      dict set hold_need $name $scene [expr {$margin - [get_property $path slack]}]
    }
  }
  puts "eco: $block_paths paths at the block margin of $block_margin ps"

  # a cell's delay as the routed database has it: over up to ten of its
  # instances with one sink, the least at each hold corner and the most at SS
  # for setup. A cell with no such instance is not used
  proc cell_delay {master_name scene kind} {
    set found {}
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master_name"] {
      set output [get_pins -quiet [get_full_name $inst]/Y]
      if {$output eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $output]]] != 2} continue
      set path [lindex [find_timing_paths -through $output -path_delay $kind -group_path_count 1 -scenes $scene] 0]
      if {$path eq ""} continue
      set arrival {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name $inst]} {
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
  # from the level's eco_hold_swap_pass on, hold is mended by slower cells
  # alone: on each short endpoint's worst path, the combinational cells from
  # the endpoint back move from LVT or SLVT to RVT, one a round, which keeps
  # their footprints, pins and wires, so nothing is routed again. A swap that
  # leaves less setup slack at SS through the cell than eco_hold_setup_margin
  # is undone
  set plan {}
  if {[info exists eco_hold_swap_pass] && $pass >= $eco_hold_swap_pass} {
    proc slower_flavour {master} {
      if {[regsub {_ASAP7_75t_(L|SL)$} [$master getName] _ASAP7_75t_R name]} {
        return [[ord::get_db] findMaster $name]
      }
      return NULL
    }
    proc hold_short {name} {
      upvar hold_scenes hold_scenes hold_margins hold_margins
      # a search frees the paths of the one before, so only slacks are kept
      set worst ""
      set least [dict get $hold_margins $name]
      foreach scene $hold_scenes {
        set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1 -scenes $scene] 0]
        if {$path ne "" && [get_property $path slack] < $least} {
          set worst $scene
          set least [get_property $path slack]
        }
      }
      if {$worst eq ""} {
        return ""
      }
      return [lindex [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1 -scenes $worst] 0]
    }
    set kept {}
    set slowed 0
    set undone 0
    for {set round 0} {$round < 4} {incr round} {
      set swaps {}
      dict for {name iterm} $hold_pins {
        set path [hold_short $name]
        if {$path eq ""} continue
        set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        foreach point [lreverse [get_property $path points]] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output"} continue
          set cell [get_cells -of_objects $pin]
          if {[get_full_name $cell] eq $start || [dict exists $kept [get_full_name $cell]]} continue
          set inst [sta::sta_to_db_inst $cell]
          if {[[$inst getMaster] isBlock]} continue
          set master [slower_flavour [$inst getMaster]]
          if {$master eq "NULL"} continue
          dict set swaps [$inst getName] [list $inst [$inst getMaster] [get_full_name $pin]]
          $inst swapMaster $master
          break
        }
      }
      if {![dict size $swaps]} break
      foreach corner $corners {
        read_spef -corner $corner $build/eco.spef
      }
      set back 0
      dict for {inst_name entry} $swaps {
        lassign $entry inst master pin
        dict set kept $inst_name 1
        set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 1 -scenes SS] 0]
        if {$path ne "" && [get_property $path slack] < $eco_hold_setup_margin} {
          $inst swapMaster $master
          incr back
        }
      }
      if {$back} {
        foreach corner $corners {
          read_spef -corner $corner $build/eco.spef
        }
      }
      incr slowed [expr {[dict size $swaps] - $back}]
      incr undone $back
      puts "eco: hold round $round, [dict size $swaps] cells to RVT, $back of them undone for setup"
    }
    set short 0
    dict for {name iterm} $hold_pins {
      if {[hold_short $name] ne ""} {
        incr short
        puts "eco: $name stays short of its hold margin"
      }
    }
    puts "eco: [dict size $hold_pins] endpoints short of hold, $slowed cells to RVT, $undone undone, $short endpoints still short"
  } elseif {$hold_chain == 1 && [llength $hold_masters] == 1 && ![info exists eco_hold_setup_margin]} {
    dict for {name iterm} $hold_pins {
      lappend plan $iterm [lindex $hold_masters 0] 1
    }
  } else {
    set delays {}
    foreach master_name $hold_masters {
      set entry [dict create setup [cell_delay $master_name SS max]]
      foreach scene $hold_scenes {
        dict set entry $scene [cell_delay $master_name $scene min]
      }
      if {"" in [dict values $entry]} {
        puts "eco: $master_name has no instance to measure, left out"
        continue
      }
      puts "eco: $master_name delays $entry"
      dict set delays $master_name $entry
    }
    if {![dict size $delays]} {
      error "eco: no hold cell could be measured"
    }
    set short 0
    dict for {name iterm} $hold_pins {
      set setup_path [lindex [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1 -scenes SS] 0]
      set room [expr {$setup_path eq "" ? 1e9 : [get_property $setup_path slack] - $eco_hold_setup_margin}]
      # the shortest chain that meets every corner, else the longest that fits
      set best ""
      set fallback ""
      for {set count 1} {$count <= $hold_chain && $best eq ""} {incr count} {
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
        puts "eco: $name needs [dict get $hold_need $name] ps of hold with [format %.1f $room] ps of setup room,\
          [expr {$fallback eq "" ? "left as it is" : "takes [lrange $fallback 0 1]"}]"
        if {$fallback eq ""} continue
        set best [lrange $fallback 0 1]
      }
      lappend plan $iterm {*}$best
    }
    puts "eco: [dict size $hold_pins] endpoints short of hold, $short of them not met within setup"
  }
  set index 0
  foreach {iterm master_name count} $plan {
    set master [[ord::get_db] findMaster $master_name]
    lassign [$iterm getAvgXY] found x y
    for {set link 0} {$link < $count} {incr link} {
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $master [eco_name hold $index]]
      set buffered [odb::dbNet_create $block [eco_name hold_net $index]]
      $iterm disconnect
      $iterm connect $buffered
      [$buffer findITerm $buffer_input] connect $net
      [$buffer findITerm $buffer_output] connect $buffered
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      incr index
    }
  }
  puts "eco: $index hold buffers"
}

# new and resized cells are placed and routed in one pass. Only they may
# move, since a moved cell would leave its wires, and every net on them is
# routed again, since its pins moved or changed
set changed [concat $added [dict values $resized]]
if {[llength $changed]} {
  set movable {}
  foreach inst $changed {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # cells that abut a placed or resized cell can lose the access points of
  # their pins, and the router then stops on routed nets with DRT-1231, so
  # their nets are routed again as well
  set halo [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set boxes [lmap inst $changed { $inst getBBox }]
  set neighbours {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $movable [$inst getName]]} continue
    set box [$inst getBBox]
    foreach other $boxes {
      if {[$box xMin] <= [$other xMax] + $halo && [$other xMin] - $halo <= [$box xMax] &&
          [$box yMin] <= [$other yMax] && [$other yMin] <= [$box yMax]} {
        lappend neighbours $inst
        break
      }
    }
  }

  # a neighbour keeps its clock wire, because rerouting a leaf net moves the
  # clock arrival of every register on it and with it hold elsewhere
  set rerouted {}
  foreach inst [concat $changed $neighbours] {
    set kept [expr {[dict exists $movable [$inst getName]] ? {POWER GROUND} : {POWER GROUND CLOCK}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni $kept} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $added] new and [dict size $resized] resized cells, [llength $neighbours] neighbours, [dict size $rerouted] nets to route"

  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set route_args {}
  if {[info exists global_router_args]} {
    set route_args $global_router_args
  }
  global_route -congestion_iterations [expr {[info exists global_route_rounds] ? $global_route_rounds : 100}] \
    {*}$route_args

  # detailed routing runs in a session of its own on the guides saved with
  # the database. It can stop with DRT-1231 on a pin of an untouched net, and
  # a retry in the same session then stalled on violations, so each retry is
  # a new session that also reroutes every net of the cells named
  write_db $build/${output}_guided.odb
  set ::env(ECO_GUIDED) ${output}_guided
  set ::env(ECO_ROUTED) $output
  set route_script [file join [file dirname $eco_script] eco_route.tcl]
  set pins {}
  for {set attempt 1} {1} {incr attempt} {
    set ::env(ECO_PINS) $pins
    set log $build/logs/5_3_eco_pass${pass}_route_$attempt.log
    if {![catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $route_script |& tee $log >@ stdout}]} {
      break
    }
    set file [open $log]
    set found [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $found] || $attempt == 3} {
      error "eco: detailed routing of $output failed, see $log"
    }
    foreach {line pin} $found {
      lappend pins $pin
    }
    puts "eco: attempt $attempt stopped at [llength $found] pins without access, routing again"
  }

  # the database in this session lacks the new wires, but its netlist is the
  # routed one, so the extraction of the routed database serves its timing
  set ::env(STAGE) $output
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
  }
} else {
  write_db $build/$output.odb
}

# slews as routed
set worst 0
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [pin_slew $pin TT]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $clock_slew_limit} {
    incr over
  }
}
puts [format "eco: worst clock pin %.1f ps at TT, %d pins over %d ps" $worst $over $clock_slew_limit]
report_check_types -max_slew -violators

write_timing_reports [expr {$pass == $last_pass ? "eco" : "eco_$pass"}]

if {$pass < $last_pass} {
  set ::env(ECO_PASS) [expr {$pass + 1}]
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $eco_script >@ stdout 2>@ stderr
}

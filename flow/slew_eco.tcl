# slews on the routed and extracted database, for a level that sets
# slew_eco_clock_target in its flow/*_slew.tcl. The clock tree's slew step and
# the repairs before routing judge nets on a global routing; detailed routing
# and extraction can read a net slower, mostly where it runs on M2 and M3.
#
# A leaf clock driver with a register clock pin over the target at TT:
# - sinks that stand in two groups, with a gap wider than slew_eco_distance
#   between them along the longer side of their box, are parted at that gap,
#   and the group away from the driver goes to a copy of the driver fed from
#   the driver's own input net, so that no sink gets a buffer more on its way
#   from the root;
# - a driver, or copy, farther than slew_eco_distance from the middle of its
#   sinks moves there, where the legalizer finds the nearest free sites.
#
# A signal net with a pin within 5% of its max_transition at any corner:
# - with one or two sinks, a buffer halfway between the driver and the middle
#   of the sinks drives them; where a macro or full rows keep the buffer more
#   than slew_eco_distance from that point, it is tried at points of the net's
#   routed path, nearest the middle of the path's length first, and where it
#   lands more than slew_eco_distance from each of them the net takes wider
#   wires instead, at the multiples of the minimum width that slew_eco_wide
#   gives for each layer;
# - with more, the group of sinks away from the driver (parted as above, or
#   else the far half) goes to a buffer in their middle, driven from the net.
#
# A register on a port path whose clock arrives more than
# slew_eco_port_early before the mean of its clock's port registers at SS
# gets a buffer of slew_eco_port_buffer ahead of its clock pin.
#
# No other cell moves or changes. The new and moved cells' nets and the signal
# nets of their new neighbours are routed again, the latter because a
# neighbour's pins can lose their access points.
#
# Where the level sets slew_eco_hold_margin, a second pass, in a session of its
# own on the routed and extracted first pass, mends the hold that the moved
# clock drivers shifted: each endpoint within the margin of hold at FF, TT or
# SS (within eco_hold_block_margin where the path starts or ends on a hardened
# block) gets the shortest chain of the level's hold cells, up to
# eco_hold_chain long, that meets every corner within its setup slack at SS
# less eco_hold_setup_margin, and the new cells and their neighbours' signal
# nets are routed again. The ECO stage's own hold passes are not run again
# here, since they name their new cells by pass
source flow/load.tcl
source flow/${design}_route.tcl
if {[file exists flow/${design}_slew.tcl]} {
  source flow/${design}_slew.tcl
}

set pass [expr {[info exists ::env(SLEW_ECO_PASS)] ? $::env(SLEW_ECO_PASS) : 1}]
set hold_pass [info exists slew_eco_hold_margin]
set input [expr {[info exists ::env(SLEW_ECO_INPUT)] ? $::env(SLEW_ECO_INPUT) : "5_3_eco"}]
set output 5_4_slew_eco
if {$hold_pass && $pass == 1} {
  set output 5_4_slew_eco_routed
} elseif {$pass == 2} {
  set input 5_4_slew_eco_routed
}
if {![info exists slew_eco_clock_target]} {
  read_db $build/$input.odb
  write_db $build/$output.odb
  exit
}

foreach name {slew_eco_distance slew_eco_wide} {
  if {![info exists $name]} {
    error "slew eco: flow/${design}_slew.tcl sets slew_eco_clock_target but not $name"
  }
}

set corners {SS FF TT}
read_db $build/$input.odb
read_libraries $corners
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_dont_use $dont_use_cells
set_platform_rc
set_routing_layers -signal [dict get $routing_layers signal] -clock [dict get $routing_layers clock]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_procs.tcl

# extraction runs in a session of its own, since it drops the router's
# patches from the database in memory
proc extract_stage {stage} {
  global build corners
  set ::env(STAGE) $stage
  set ::env(SPEF) $build/slew_eco.spef
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $build/slew_eco.spef
  }
}

# the cells named, as a dict of name and instance, are placed; their nets and
# the signal nets of the cells beside them are routed again, in a session of
# its own on the saved guides as in the ECO stage, with a retry that also
# reroutes the nets of pins without access, and the routed database is
# extracted
proc route_cells {changed label} {
  global block dbu build output layer_adjustments global_route_rounds global_router_args
  set halo [expr {round(1.0 * $dbu)}]
  set boxes [lmap inst [dict values $changed] { $inst getBBox }]
  set neighbours {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $changed [$inst getName]]} continue
    set box [$inst getBBox]
    foreach other $boxes {
      if {[$box xMin] <= [$other xMax] + $halo && [$other xMin] - $halo <= [$box xMax] &&
          [$box yMin] <= [$other yMax] && [$other yMin] <= [$box yMax]} {
        lappend neighbours $inst
        break
      }
    }
  }
  set rerouted {}
  foreach inst [concat [dict values $changed] $neighbours] {
    set kept [expr {[dict exists $changed [$inst getName]] ? {POWER GROUND} : {POWER GROUND CLOCK}}]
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
  puts "slew eco: [dict size $changed] cells placed, [llength $neighbours] neighbours, [dict size $rerouted] nets to route"

  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $global_route_rounds {*}$global_router_args

  write_db $build/${output}_guided.odb
  set ::env(ECO_GUIDED) ${output}_guided
  set ::env(ECO_ROUTED) $output
  set pins {}
  for {set attempt 1} {1} {incr attempt} {
    set ::env(ECO_PINS) $pins
    set log $build/logs/${label}_$attempt.log
    if {![catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/eco_route.tcl |& tee $log >@ stdout}]} {
      break
    }
    set file [open $log]
    set found [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $found] || $attempt == 3} {
      error "slew eco: detailed routing of $output failed, see $log"
    }
    foreach {line pin} $found {
      lappend pins $pin
    }
    puts "slew eco: attempt $attempt stopped at [llength $found] pins without access, routing again"
  }
  # the netlist in this session is the routed one; its wires are read back
  # through the extraction of the routed database
  extract_stage $output
}

# only the named cells move in legalization
proc legalize_only {changed} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# register clock pins over the target, by driver, as {driver {pin slew ...}}
proc pins_over {target} {
  set found {}
  set worst 0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin TT]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60} {
      incr over
    }
    if {$slew <= $target} continue
    set driver [driver_pin [get_nets -of_objects $pin]]
    if {$driver ne ""} {
      dict lappend found [get_full_name $driver] [get_full_name $pin] $slew
    }
  }
  return [list $worst $over $found]
}

# signal pins within the margin of their max_transition at any corner, by net
set slew_margin 0.05
proc signal_nets_over {} {
  global slew_margin
  utl::redirectStringBegin
  report_check_types -max_slew -max_count 10000
  set report [utl::redirectStringEnd]
  set nets {}
  set over 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)\s+\((VIOLATED|MET)\)} $line -> name limit slack]} continue
    if {$slack < 0} {
      incr over
    }
    if {$slack >= $slew_margin * $limit} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] ne "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  return [list $over $nets]
}

# slews and timing as routed
proc report_routed {stage} {
  global slew_eco_clock_target
  lassign [pins_over $slew_eco_clock_target] worst over drivers
  puts [format "slew eco: as routed, worst clock pin %.1f ps at TT, %d pins over 60 ps, %d drivers of pins over %.1f ps" \
    $worst $over [dict size $drivers] $slew_eco_clock_target]
  lassign [signal_nets_over] over nets
  puts "slew eco: as routed, $over signal pins over their max_transition, [dict size $nets] nets within 5% of it"
  report_check_types -max_slew -violators
  write_timing_reports $stage
}

if {$pass == 2} {
  source flow/slew_hold.tcl
  exit
}

extract_stage $input
write_timing_reports slew_eco_before
lassign [pins_over $slew_eco_clock_target] worst over drivers
puts [format "slew eco: worst clock pin %.1f ps at TT, %d pins over 60 ps, %d drivers of pins over %.1f ps" \
  $worst $over [dict size $drivers] $slew_eco_clock_target]

# the sinks of a leaf driver's output, as {iterm x y}
proc leaf_sinks {iterm} {
  set sinks {}
  foreach sink [[$iterm getNet] getITerms] {
    if {$sink ne $iterm} {
      lassign [$sink getAvgXY] found x y
      lappend sinks [list $sink $x $y]
    }
  }
  return $sinks
}

proc middle {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# the group of sinks beyond the widest gap along the longer side of their
# box, on the side away from the driver, or none if no gap is wider than
# the distance
proc far_group {iterm sinks distance} {
  global dbu
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set gap 0
  set at 0
  for {set i 1} {$i < [llength $sinks]} {incr i} {
    set width [expr {[lindex $sinks $i $axis] - [lindex $sinks $i-1 $axis]}]
    if {$width > $gap} {
      set gap $width
      set at $i
    }
  }
  if {$gap <= $distance * $dbu} {
    return {}
  }
  set low [lrange $sinks 0 $at-1]
  set high [lrange $sinks $at end]
  lassign [$iterm getAvgXY] found x y
  set driver [expr {$axis == 1 ? $x : $y}]
  set low_end [lindex [middle $low] $axis-1]
  set high_end [lindex [middle $high] $axis-1]
  return [expr {abs($low_end - $driver) > abs($high_end - $driver) ? $low : $high}]
}

# a copy of a leaf driver, fed from the driver's input net, takes the sinks
# named
proc copy_leaf {iterm sinks name} {
  set inst [$iterm getInst]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$inst getMaster] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType [[$iterm getNet] getSigType]
  foreach sink $sinks {
    set sink [lindex $sink 0]
    $sink disconnect
    $sink connect $branch
  }
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $branch
  $buffer setOrient [$inst getOrient]
  return [$buffer findITerm Y]
}

# a driver more than the distance from the middle of its sinks, or a new
# one, is placed there; the distance it moved is returned, or "" if it stays
proc place_at_sinks {iterm distance} {
  global dbu
  set inst [$iterm getInst]
  lassign [middle [leaf_sinks $iterm]] x y
  lassign [$iterm getAvgXY] found driver_x driver_y
  set away [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {[$inst getPlacementStatus] eq "NONE"} {
    set away 0.0
  } elseif {$away <= $distance} {
    return ""
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $away
}

# the point of a set, as a dict of "x y" keys, nearest a location
proc nearest {nodes x y} {
  set best ""
  set best_distance 0
  foreach node [dict keys $nodes] {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# the point 2 um outside a box nearest a point inside it, within the core and
# outside every box of a list, or "" if there is none
proc outside_point {box px py boxes} {
  global dbu
  set core [[ord::get_db_block] getCoreArea]
  set best ""
  set best_distance 0
  foreach {qx qy} [list [expr {[$box xMin] - 2 * $dbu}] $py [expr {[$box xMax] + 2 * $dbu}] $py \
                       $px [expr {[$box yMin] - 2 * $dbu}] $px [expr {[$box yMax] + 2 * $dbu}]] {
    if {$qx < [$core xMin] || $qx > [$core xMax] || $qy < [$core yMin] || $qy > [$core yMax]} continue
    set clear 1
    foreach other $boxes {
      if {$qx >= [$other xMin] - $dbu && $qx <= [$other xMax] + $dbu && $qy >= [$other yMin] - $dbu &&
          $qy <= [$other yMax] + $dbu} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set distance [expr {abs($qx - $px) + abs($qy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $qx $qy]
      set best_distance $distance
    }
  }
  return $best
}

# points of a net's routed path for a repeater, as {x y}: the wire is read as
# a graph of its points, the driver and the sinks join their nearest points,
# and the points every um along the wire whose distance from the driver along
# it lies within a quarter of the path's length of its middle come nearest
# the middle first, at least 4 um apart, at most 8. A point within 1 um of a
# macro moves to the nearest point 2 um outside it, where that lies within
# half of slew_eco_distance, since a wire can run inside a hardened block's
# outline near its edge
proc path_points {net driver sinks} {
  global dbu slew_eco_distance
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ids {}
  set edges {}
  set nodes {}
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set jid [$decoder getJunctionValue]
      set previous [expr {[dict exists $ids $jid] ? [dict get $ids $jid] : ""}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set point "$x $y"
      dict set ids [$decoder getJunctionId] $point
      dict set nodes $point 1
      if {$previous ne "" && $previous ne $point} {
        lappend edges [list $previous $point]
      }
      set previous $point
    }
  }
  if {![llength $edges]} {
    return {}
  }
  # adjacency and distances from the point nearest the driver
  set next {}
  foreach edge $edges {
    lassign $edge a b
    set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    dict lappend next $a [list $b $length]
    dict lappend next $b [list $a $length]
  }
  lassign [$driver getAvgXY] found x y
  set start [nearest $nodes $x $y]
  set distance [dict create $start 0]
  set open [list $start]
  while {[llength $open]} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] - [dict get $distance $b]}}} $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    foreach link [dict get $next $node] {
      lassign $link other length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $other] || $through < [dict get $distance $other]} {
        if {![dict exists $distance $other]} {
          lappend open $other
        }
        dict set distance $other $through
      }
    }
  }
  set total 0
  foreach sink $sinks {
    set node [nearest $nodes [lindex $sink 1] [lindex $sink 2]]
    if {[dict exists $distance $node]} {
      set total [expr {max($total, [dict get $distance $node])}]
    }
  }
  if {$total == 0} {
    return {}
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  # samples every um along each edge, by their distance from the middle
  set samples {}
  foreach edge $edges {
    lassign $edge a b
    if {![dict exists $distance $a] || ![dict exists $distance $b]} continue
    if {[dict get $distance $a] > [dict get $distance $b]} {
      lassign [list $b $a] a b
    }
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($ax - $bx) + abs($ay - $by)}]
    for {set along 0} {$along <= $length} {incr along $dbu} {
      set px [expr {$length ? $ax + ($bx - $ax) * $along / $length : $ax}]
      set py [expr {$length ? $ay + ($by - $ay) * $along / $length : $ay}]
      set from_middle [expr {abs([dict get $distance $a] + $along - $total / 2.0)}]
      if {$from_middle > $total / 4.0} continue
      set inside ""
      foreach box $macros {
        if {$px >= [$box xMin] - $dbu && $px <= [$box xMax] + $dbu && $py >= [$box yMin] - $dbu &&
            $py <= [$box yMax] + $dbu} {
          set inside $box
          break
        }
      }
      if {$inside ne ""} {
        set outside [outside_point $inside $px $py $macros]
        if {$outside eq "" ||
            abs([lindex $outside 0] - $px) + abs([lindex $outside 1] - $py) > $slew_eco_distance * $dbu / 2.0} continue
        lassign $outside px py
      }
      lappend samples [list $from_middle $px $py]
    }
  }
  set points {}
  foreach sample [lsort -real -index 0 $samples] {
    lassign $sample from_middle px py
    set apart 1
    foreach point $points {
      if {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py) < 4 * $dbu} {
        set apart 0
        break
      }
    }
    if {$apart} {
      lappend points [list $px $py]
      if {[llength $points] == 8} break
    }
  }
  return $points
}

# the cell alone is legalized from the point, every other cell locked; the
# distance it lands from the point is returned, in um
proc legalize_at {inst x y} {
  global dbu
  set block [ord::get_db_block]
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  lassign [$inst getLocation] placed_x placed_y
  return [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
}

set moved {}

# registers on port paths, by clock, as {clock {iterm ...}}: the endpoints of
# paths from input ports and the startpoints of paths to output ports, less
# the clock ports and the asynchronous inputs
proc port_registers {} {
  global async_inputs
  set skipped $async_inputs
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_full_name $source]
    }
  }
  set found {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $skipped} continue
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set ends [lmap path $paths {get_property $path endpoint}]
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000]
      set ends [lmap path $paths {get_property $path startpoint}]
    }
    foreach pin $ends {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock]} continue
      set clock_pin [get_pins -quiet [$inst getName]/CLK]
      if {$clock_pin eq ""} continue
      set clocks [get_property $clock_pin clocks]
      if {[llength $clocks] != 1} continue
      dict set found [get_full_name [lindex $clocks 0]] [$inst getName] [$inst findITerm CLK]
    }
  }
  return $found
}

# a port register clocked more than slew_eco_port_early before the mean of
# its clock's port registers at SS gets a buffer ahead of its clock pin
if {[info exists slew_eco_port_early]} {
  set port_master [[ord::get_db] findMaster $slew_eco_port_buffer]
  if {$port_master eq "NULL"} {
    error "slew eco: no master $slew_eco_port_buffer"
  }
  set port_index 0
  dict for {clock registers} [port_registers] {
    set times {}
    dict for {name iterm} $registers {
      dict set times $name [get_property [get_pins $name/CLK] arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / double([dict size $times])}]
    puts [format "slew eco: %d port registers on %s, clock at SS from %+.1f to %+.1f ps of the mean %.1f ps" \
      [dict size $times] $clock [expr {[tcl::mathfunc::min {*}[dict values $times]] - $mean}] \
      [expr {[tcl::mathfunc::max {*}[dict values $times]] - $mean}] $mean]
    dict for {name time} $times {
      if {$mean - $time <= $slew_eco_port_early} continue
      set iterm [dict get $registers $name]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        puts "slew eco: $name is left as it is: its clock net has no driving cell"
        continue
      }
      set buffer [split_net $driver [list $iterm] $port_master clkbuf_slew_port_$port_index]
      dict set moved [$buffer getName] $buffer
      incr port_index
      puts [format "slew eco: %s, %.1f ps before the mean, takes %s (%s) ahead of its clock pin" \
        $name [expr {$mean - $time}] [$buffer getName] $slew_eco_port_buffer]
    }
  }
}

set index 0
dict for {name pins} $drivers {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set inst [$iterm getInst]
  set worst_pin [tcl::mathfunc::max {*}[lmap {pin slew} $pins { set slew }]]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    puts [format "slew eco: %s (%s) is left as it is: %.1f ps, not a buffer" \
      [$inst getName] [[$inst getMaster] getName] $worst_pin]
    continue
  }
  set sinks [leaf_sinks $iterm]
  set far [far_group $iterm $sinks $slew_eco_distance]
  set leaves [list $iterm]
  if {[llength $far]} {
    set copy [copy_leaf $iterm $far clkbuf_slew_eco_$index]
    incr index
    lappend leaves $copy
    puts [format "slew eco: %s (%s, %.1f ps) gives %d of its %d sinks to %s" \
      [$inst getName] [[$inst getMaster] getName] $worst_pin [llength $far] [llength $sinks] \
      [[$copy getInst] getName]]
  }
  foreach leaf $leaves {
    set away [place_at_sinks $leaf $slew_eco_distance]
    if {$away ne ""} {
      dict set moved [[$leaf getInst] getName] [$leaf getInst]
      puts [format "slew eco: %s goes to the middle of its %d sinks, %.1f um from where it stood" \
        [[$leaf getInst] getName] [llength [leaf_sinks $leaf]] $away]
    }
  }
  if {![dict exists $moved [$inst getName]] && ![llength $far]} {
    puts [format "slew eco: %s (%s) is left as it is: %.1f ps, its sinks close to it and to each other" \
      [$inst getName] [[$inst getMaster] getName] $worst_pin]
  }
}


lassign [signal_nets_over] over nets
puts "slew eco: $over signal pins over their max_transition, [dict size $nets] nets within 5% of it"
set index 0
set repeaters {}
foreach net [dict values $nets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![llength $sinks]} {
    puts "slew eco: [$net getName] is left as it is: no driving or driven cell pin"
    continue
  }
  # the repeater takes the driver's threshold flavour, or a sink's where a
  # macro drives the net
  set cell [$driver getInst]
  if {[[$cell getMaster] isBlock]} {
    set cell [[lindex $sinks 0 0] getInst]
  }
  set flavour [regsub {^.*_ASAP7_75t_} [[$cell getMaster] getName] {}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    puts "slew eco: [$net getName] is left as it is: no BUFx4 of the flavour of [[$cell getMaster] getName]"
    continue
  }
  if {[llength $sinks] <= 2} {
    set buffer [split_net $driver [lmap sink $sinks { lindex $sink 0 }] $master slew_eco_$index]
    lassign [middle $sinks] x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set half_x [expr {($x + $driver_x) / 2}]
    set half_y [expr {($y + $driver_y) / 2}]
    $buffer setLocation $half_x $half_y
    dict set repeaters [$buffer getName] [list $buffer $net $half_x $half_y $driver $sinks]
    puts "slew eco: [$buffer getName] ([$master getName]) halfway along [$net getName]"
  } else {
    set far [far_group $driver $sinks $slew_eco_distance]
    if {![llength $far]} {
      set far [far_half $driver]
    }
    set buffer [split_net $driver [lmap sink $far { lindex $sink 0 }] $master slew_eco_$index]
    puts "slew eco: [$buffer getName] ([$master getName]) takes [llength $far] of the [llength $sinks] sinks of [$net getName]"
  }
  dict set moved [$buffer getName] $buffer
  incr index
}

if {![dict size $moved]} {
  write_db $build/$output.odb
} else {
  # the moved drivers alone are legalized
  legalize_only $moved

  # a repeater that the legalizer took farther than the distance from its
  # point, where a macro or full rows stand, is tried at points of the net's
  # routed path; where it lands farther than the distance from each, it is
  # taken out again, and its net is routed with wider wires on every layer
  # instead, at the multiples of the minimum width in slew_eco_wide
  foreach {name entry} $repeaters {
    lassign $entry buffer net half_x half_y driver sinks
    lassign [$buffer getLocation] x y
    set away [expr {(abs($x - $half_x) + abs($y - $half_y)) / double($dbu)}]
    if {$away <= $slew_eco_distance} continue
    set first_away $away
    set points [path_points $net $driver $sinks]
    puts [format "slew eco: %s would stand %.1f um from its point; %d points of %s's routed path to try" \
      $name $away [llength $points] [$net getName]]
    set landed 0
    foreach point $points {
      lassign $point point_x point_y
      set away [legalize_at $buffer $point_x $point_y]
      puts [format "slew eco: %s at (%.2f, %.2f) um lands %.1f um from it" $name \
        [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}] $away]
      if {$away <= $slew_eco_distance} {
        set landed 1
        break
      }
    }
    if {$landed} continue
    set branch [[$buffer findITerm Y] getNet]
    foreach iterm [$branch getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    dict unset moved $name
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
    if {[$block findNonDefaultRule slew_wide] eq "NULL"} {
      set widths {}
      regexp {^M(\d+)-M(\d+)$} [dict get $routing_layers signal] -> bottom top
      for {set level $bottom} {$level <= $top} {incr level} {
        set layer M$level
        if {![dict exists $slew_eco_wide $layer]} {
          error "slew eco: slew_eco_wide gives no width multiple for $layer"
        }
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        lappend widths $layer [expr {[dict get $slew_eco_wide $layer] * [$tech_layer getWidth] / double($dbu)}]
      }
      create_ndr -name slew_wide -width $widths
      puts "slew eco: rule slew_wide takes widths $widths um"
    }
    assign_ndr -ndr slew_wide -net [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts [format "slew eco: %s would stand %.1f um from its point, and no point of the path served; it is taken out and %s takes the wide rule" \
      $name $first_away [$net getName]]
  }
  check_placement
  route_cells $moved 5_4_slew_eco_route
}


if {$hold_pass} {
  report_routed slew_eco_1
  set ::env(SLEW_ECO_PASS) 2
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
} else {
  report_routed slew_eco
}

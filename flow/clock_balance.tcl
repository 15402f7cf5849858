source flow/load.tcl
source flow/${design}_route.tcl

load_stage 4_1_cts.odb 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc early {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise
}

proc late {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_buffer {master} {
  regexp {^(BUF|HB)} [$master getName]
}

proc is_gate {master} {
  string match ICG* [$master getName]
}

# the clock tree from its port, and the sinks on each net
proc walk_tree {root} {
  global registers_on gates_on blocks_on
  set registers_on {}
  set gates_on {}
  set blocks_on {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend gates_on [$net getName] $iterm
        set next [[$inst findITerm GCLK] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
        continue
      } elseif {[$master isBlock]} {
        dict lappend blocks_on [$net getName] $iterm
        continue
      } elseif {[$iterm isClocked]} {
        dict lappend registers_on [$net getName] $iterm
        continue
      } else {
        continue
      }
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
}

# the registers below a net, through buffers and gates
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[$iterm isClocked] && ![$master isBlock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# free registers hang on the tree without a clock gate above them
proc free_registers {root} {
  global registers_on
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $registers_on [$net getName]]} {
      lappend found {*}[dict get $registers_on [$net getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

# a block's internal clock latency at a corner, the mean of its view's two clock tree paths
proc block_latency {view corner} {
  set text [read [set file [open ${view}_$corner.lib]]]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.eE\]+)\"\\)" $text -> value]} {
      error "clock balance: no $kind in ${view}_$corner.lib"
    }
    lappend values $value
  }
  mean $values
}

proc summary {label root} {
  global report gates_on
  set free [free_registers $root]
  set early_values {}
  set late_values {}
  foreach iterm $free {
    lappend early_values [early $iterm]
    lappend late_values [late $iterm]
  }
  puts $report [format "%s: %d free registers at FF %.1f to %.1f ps, mean %.1f; at SS %.1f to %.1f ps, mean %.1f" \
    $label [llength $free] [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$early_values] \
    [mean $early_values] [tcl::mathfunc::min {*}$late_values] [tcl::mathfunc::max {*}$late_values] [mean $late_values]]
  set spread {}
  foreach iterms [dict values $gates_on] {
    foreach iterm $iterms {
      set below {}
      foreach register [registers_below [[[$iterm getInst] findITerm GCLK] getNet]] {
        lappend below [early $register]
      }
      if {[llength $below]} {
        lappend spread [expr {[mean $below] - [mean $early_values]}]
      }
    }
  }
  if {[llength $spread]} {
    puts $report [format "%s: %d clock gates, their registers' mean at FF from %+.1f to %+.1f ps of the free mean" \
      $label [llength $spread] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
  }
  return [list [mean $early_values] [mean $late_values]]
}

set report [open $build/reports/cts_balance.txt w]
set root [[$block findBTerm $clock_balance_port] getNet]
walk_tree $root
lassign [summary before $root] free_early free_late

# blocks: their clock pins come off the port's net through a trunk of their
# own, so that the block's registers, one internal latency later, line up with
# the top's. Hung on a leaf they were clocked 195 ps late at FF. The trunk is a
# buffer amid the blocks with a chain of repeaters to each outer column, no more
# than a step apart: a single wire of 135 um read 150 ps slower from the global
# routes than from the placement. Each block pin keeps the buffer that the tree
# stage put beside it, fed from the chain: with two block pins on each chain's
# last repeater, the global routes gave them 152 to 156 ps of slew at TT
proc clock_buffer {name net x y} {
  global block clock_root_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

set columns {}
set xs {}
set ys {}
foreach {net iterms} $blocks_on {
  set driver [[$block findNet $net] getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
    error "clock balance: block clock net $net has no buffer of its own"
  }
  set buffer [$driver getInst]
  lassign [$buffer getLocation] x y
  lappend xs $x
  lappend ys $y
  dict lappend columns [expr {round($x / ($clock_trunk_step * $dbu))}] $buffer
}
set repeaters 0
if {[llength $xs]} {
  set trunk_x [expr {[mean $xs]}]
  set trunk_y [expr {[mean $ys]}]
  set trunk_net [clock_buffer clkbuf_block_trunk $root $trunk_x $trunk_y]
  dict for {column buffers} $columns {
    set x [mean [lmap buffer $buffers {lindex [$buffer getLocation] 0}]]
    set steps [expr {int(ceil(abs($x - $trunk_x) / ($clock_trunk_step * $dbu)))}]
    set net $trunk_net
    for {set step 1} {$step < $steps} {incr step} {
      set net [clock_buffer clkbuf_block_trunk_$repeaters $net [expr {$trunk_x + ($x - $trunk_x) * $step / $steps}] $trunk_y]
      incr repeaters
    }
    foreach buffer $buffers {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
    }
  }
}
puts $report "[expr {[llength $xs]}] block clock pins on a trunk with $repeaters repeaters"

# the port's net to the root buffer and the trunk runs half the die, with 290
# ps of slew at the root buffer unbuffered. The repair buffers that chain from
# the port to the root buffer and the trunk may be of any size, since the
# engines' early clock needs them strong and they stand a wire length apart.
# Elsewhere the repair also buffers long leaves behind the clock gates, and in
# run 10 it put x8 and larger buffers of neighbouring leaves side by side, 16
# pairs closer than the clock-driver spacing rule; those take the tree's
# largest buffer instead
estimate_parasitics -placement
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_clock_nets -max_wire_length $clock_max_wire_length

proc large_driver {master} {
  expr {[regexp {^(?:BUF|INV)x(\d+)} [$master getName] -> drive] && $drive >= 8}
}
# the repair buffers reached from the port through repair buffers alone
set port_chain {}
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $existing [$inst getName]]} continue
    if {![is_buffer [$inst getMaster]]} continue
    dict set port_chain [$inst getName] 1
    lappend queue [[$inst findITerm Y] getNet]
  }
}
set leaf_buffer [[ord::get_db] findMaster [lindex $clock_buffers end]]
set swapped 0
set chain_drivers {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] || ![large_driver [$inst getMaster]]} continue
  if {[dict exists $port_chain [$inst getName]]} {
    lappend chain_drivers $inst
  } else {
    $inst swapMaster $leaf_buffer
    incr swapped
  }
}
puts $report "clock net repair: [dict size $port_chain] buffers from the port, [llength $chain_drivers] of them x8 or more; $swapped leaf repair buffers of x8 or more swapped to [$leaf_buffer getName]"
foreach a $chain_drivers {
  foreach b $chain_drivers {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set distance [expr {hypot($ax - $bx, $ay - $by) / double($dbu)}]
    if {$distance < 20.0} {
      error [format "clock balance: port chain buffers %s and %s stand %.1f um apart" [$a getName] [$b getName] $distance]
    }
  }
}

# port registers: sign-off holds the registers on port paths to 5% of the
# period about the mean clock arrival at every corner. In run 18 the feed and
# deskew registers in the west margin were clocked 57.7 ps after the mean at
# SS: their leaves hang 200 um from the root, two repair buffers down, and
# those repair buffers had been swapped to x6. Where a port register stands
# more than clock_port_bound after the mean at SS on the placement's
# estimates, its leaf takes the tree's largest buffer and the repair buffers
# above it take clock_port_driver, if no other driver of x8 or more stands
# within the spacing rule
proc port_registers {} {
  set found {}
  foreach port [get_ports *] {
    if {[get_name $port] in [list $::clock_balance_port {*}$::async_inputs]} continue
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
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        dict set found [$inst getName] $clock
      }
    }
  }
  return [dict values $found]
}

proc mid_arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $::clock_balance_port $corner]} {
    return ""
  }
  sta::time_sta_ui [dict get $times $::clock_balance_port $corner]
}

proc port_spread {label iterms} {
  global report
  foreach corner {SS FF} {
    set mean [mean_clock_arrival $::clock_balance_port $corner]
    set offsets {}
    foreach iterm $iterms {
      set time [mid_arrival $iterm $corner]
      if {$time ne ""} {
        lappend offsets [expr {$time - $mean}]
      }
    }
    puts $report [format "%s: %d port registers at %s from %+.1f to %+.1f ps of the mean %.1f ps" \
      $label [llength $offsets] $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
  }
}

# the buffers of the clock tree, from the port through buffers and gates
proc tree_buffers {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        lappend found $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[is_gate [$inst getMaster]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc clear_of_large_drivers {inst distance} {
  global root dbu
  lassign [$inst getLocation] x y
  foreach other [tree_buffers $root] {
    if {$other eq $inst || ![large_driver [$other getMaster]]} continue
    lassign [$other getLocation] ox oy
    if {hypot($x - $ox, $y - $oy) / double($dbu) < $distance} {
      return 0
    }
  }
  return 1
}

estimate_parasitics -placement
set port_iterms [port_registers]
port_spread "port registers before" $port_iterms
set port_mean [mean_clock_arrival $clock_balance_port SS]
set port_driver [[ord::get_db] findMaster $clock_port_driver]
set late_leaves {}
foreach iterm $port_iterms {
  set time [mid_arrival $iterm SS]
  if {$time eq "" || $time - $port_mean <= $clock_port_bound} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
    dict set late_leaves [[$driver getInst] getName] [$driver getInst]
  }
}
set resized_leaves 0
set resized_repairs {}
foreach leaf [dict values $late_leaves] {
  if {[$leaf getMaster] ne $leaf_buffer} {
    $leaf swapMaster $leaf_buffer
    incr resized_leaves
  }
  set inst $leaf
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[dict exists $existing [$inst getName]] || ![is_buffer [$inst getMaster]]} break
    if {[$inst getMaster] eq $port_driver || [dict exists $resized_repairs [$inst getName]]} continue
    if {[clear_of_large_drivers $inst 20.0]} {
      $inst swapMaster $port_driver
      dict set resized_repairs [$inst getName] 1
    }
  }
}
puts $report "port registers over $clock_port_bound ps after the mean at SS: [dict size $late_leaves] leaves, $resized_leaves of them to [$leaf_buffer getName]; repair buffers above them to $clock_port_driver: [join [dict keys $resized_repairs] {, }]"
estimate_parasitics -placement
port_spread "port registers after" $port_iterms

detailed_placement
check_placement -verbose
estimate_parasitics -placement
walk_tree $root
lassign [summary after $root] free_early free_late

foreach {net iterms} $blocks_on {
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    set view [lindex $block_views [lsearch -exact $::env(BLOCKS) [[[$iterm getInst] getMaster] getName]]]
    set latency_ff [block_latency $view FF]
    set latency_ss [block_latency $view SS]
    puts $report [format "%s: clock pin at FF %.1f ps (registers %+.1f ps of the free mean), at SS %.1f ps (%+.1f ps)" \
      $name [early $iterm] [expr {[early $iterm] + $latency_ff - $free_early}] \
      [late $iterm] [expr {[late $iterm] + $latency_ss - $free_late}]]
  }
}
close $report

report_clock_skew > $build/reports/cts_skew.txt
report_clock_latency > $build/reports/cts_latency.txt
write_timing_reports cts
write_db $build/4_1_cts.odb

# clock slew at the typical corner, in a session of its own (flow/clock_slew.tcl)
if {[info exists clock_slew_preroute]} {
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/clock_slew.tcl >@ stdout 2>@ stderr
}

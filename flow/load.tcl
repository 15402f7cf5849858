source flow/platform.tcl
set design $::env(DESIGN)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
source flow/$design.tcl

set block_views [string trim [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]]

proc read_physical {} {
  global tech_lef flavours sram_lefs block_views
  read_lef $tech_lef
  foreach flavour $flavours {
    read_lef [cell_lef $flavour]
  }
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach view $block_views {
    read_lef $view.lef
  }
}

# setup is judged at SS and hold at FF; a single corner is used for the views
proc read_libraries {{corners {SS FF}}} {
  global flavours sram_libs block_views
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $flavours {
      foreach lib [cell_libs $flavour $corner] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $sram_libs {
      read_liberty -corner $corner $lib
    }
    foreach view $block_views {
      read_liberty -corner $corner ${view}_$corner.lib
    }
  }
}

# an SDC line that matches nothing only warns in OpenSTA, so stop on any warning
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp -line {^.*WARNING.*$} $log line]} {
    error "$sdc: $line"
  }
}

# once the tree is built, the port budgets count from the registers' mean
# clock arrival, which the SDC finds itself when clock_tree_built is set
proc load_stage {db {tree_built 0}} {
  global build design dont_use_cells routing_layers
  read_db $build/$db
  read_libraries
  set ::flow_scan_free 1
  set ::clock_tree_built $tree_built
  read_constraints constraints/$design.func.sdc
  set_dont_use $dont_use_cells
  set_platform_rc
  set_routing_layers -signal [dict get $routing_layers signal] -clock [dict get $routing_layers clock]
}

# the platform's list of barred cells takes the delay cells with the other xp
# cells. Where a level names them in hold_cells, hold repair alone may use them,
# since one delay cell does the work of two or three buffers in less area
proc with_hold_cells {script} {
  global hold_cells
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
  }
  uplevel 1 $script
  if {[info exists hold_cells]} {
    set_dont_use $hold_cells
  }
}

# check_setup, with two expected findings: the asynchronous inputs carry a bound
# instead of an input delay, and until the chains are stitched the scan-in pins
# stay open and a block's scan outputs have no arc
proc check_timing_setup {} {
  global async_inputs
  set open_scan_inputs 0
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
      incr open_scan_inputs
    }
  }
  set faults {}
  foreach check {-no_clock -multiple_clock -loops -generated_clocks -no_output_delay -no_input_delay -unconstrained_endpoints} {
    utl::redirectStringBegin
    check_setup -verbose $check
    set log [string trim [utl::redirectStringEnd]]
    if {$log eq ""} continue
    switch -- $check {
      -no_input_delay {
        foreach line [lrange [split $log "\n"] 1 end] {
          if {[string trim $line] ni $async_inputs} {
            lappend faults "no input delay on [string trim $line]"
          }
        }
      }
      -unconstrained_endpoints {
        set scan_outputs 0
        set others {}
        foreach line [lrange [split $log "\n"] 1 end] {
          set line [string trim $line]
          if {$open_scan_inputs && [regexp {^scan_out\[\d+\]$} $line]} {
            incr scan_outputs
          } elseif {![string match */SI* $line]} {
            lappend others $line
          }
        }
        # a block's asynchronous input pin has no check in the block's view and
        # is constrained by a path delay alone, which check_setup does not count
        set bounded 0
        foreach name $others {
          set pin [get_pins -quiet $name]
          if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
            incr bounded
            set others [lsearch -all -inline -exact -not $others $name]
          }
        }
        regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> count
        if {[llength $others] || $count != $open_scan_inputs + $scan_outputs + $bounded} {
          puts [join $others "\n"]
          lappend faults "$count unconstrained endpoints, of which $open_scan_inputs open scan inputs and $scan_outputs scan outputs of unstitched chains"
        }
      }
      default {
        puts $log
        lappend faults "check_setup $check"
      }
    }
  }
  puts "check_setup: $open_scan_inputs open scan inputs, asynchronous inputs $async_inputs"
  if {[llength $faults]} {
    error "check_setup: [join $faults {; }]"
  }
}

# every macro inside the core, on the placement grid and clear of the others
proc check_macros {} {
  global site_width row_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {($x0 - [$core xMin]) % round($site_width * $dbu) || ($y0 - [$core yMin]) % round($row_height * $dbu)} {
      lappend faults "$name is off the site grid"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro placement faults"
  }
  puts "macros: [llength $boxes] legal"
}

# before detailed placement the cells are off their rows, so only the grid and
# the macros are judged
proc check_supplies {{stage placed}} {
  global power_grid
  if {!$power_grid} {
    puts "power grid: not built at this level yet, not checked"
    return
  }
  set args [expr {$stage eq "placed" ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      error "power grid: $net is not connected: $message"
    }
  }
}

# each DFFHQN becomes the SDFH of its size and flavour with SE on scan_en, and SI
# stays open until the chains are stitched. swapMaster refuses a master with
# more pins, so the flop is rebuilt under its own name. The reset synchronizers
# are DFFASRHQN, which have no scan twin, and stay as they are
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set scan_master [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $name"
    }
    set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
      [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  puts "scan: $swapped flops replaced"
  return $swapped
}

# setup at SS and hold at FF, with the worst paths
proc write_timing_reports {stage} {
  global build
  set file [open $build/reports/${stage}_timing.txt w]
  puts $file [format "setup at SS: WNS %.1f ps, TNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene SS max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]}]]
  puts $file [format "hold at FF: WNS %.1f ps, TNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene FF min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene FF] min]}]]
  close $file
  report_checks -path_delay max -group_path_count 10 -scenes SS -fields {fanout capacitance slew} \
    > $build/reports/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -scenes FF > $build/reports/${stage}_hold_paths.txt
}

# cells, taps and macros over the core, as sign-off counts utilization
proc write_area_report {stage} {
  global build slvt_share_max
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set masters {}
  set cell_area 0.0
  set macro_area 0.0
  set macros 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    dict incr masters [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set count [llength [$block getInsts]]
  set file [open $build/reports/${stage}_area.txt w]
  puts $file [format "instances %d, of which %d macros; cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $count $macros $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $file [format "SLVT %d (%.1f%% of instances, at most %.0f%%)" $slvt [expr {100.0 * $slvt / $count}] \
    [expr {100 * $slvt_share_max}]]
  foreach master [lsort [dict keys $masters]] {
    puts $file [format "%8d %s" [dict get $masters $master] $master]
  }
  close $file
}

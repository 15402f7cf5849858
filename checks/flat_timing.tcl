source flow/platform.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(FLAT_STAGE)
set out $::env(OUT)
set start [clock seconds]
file mkdir $out

proc fail {message} {
  global mode corner
  puts "FAIL flat $mode $corner: $message"
  exit 1
}

proc elapsed {step} {
  puts "time: $step at [expr {[clock seconds] - $::start}] s"
}

proc quietly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    puts $log
    fail $message
  }
  return $log
}

if {$stage ni {final placed}} {
  fail "FLAT_STAGE is $stage, not final or placed"
}
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}

# libraries of one corner; the SRAM views are typical-only and serve every corner
foreach flavour {LVT SLVT RVT} {
  foreach lib [cell_libs $flavour $corner] {
    quietly { read_liberty $lib }
  }
}
foreach lib $sram_libs {
  quietly { read_liberty $lib }
}

# both levels, linked flat
foreach netlist [list $::env(ENGINE_NETLIST) $::env(CLUSTER_NETLIST)] {
  if {![file exists $netlist]} {
    fail "no netlist $netlist"
  }
  read_verilog $netlist
}
if {![link_design mlse_cluster]} {
  fail "mlse_cluster does not link"
}
set engines [lsort [lmap cell [get_cells -filter "ref_name == mlse_engine" *] { get_full_name $cell }]]
if {![llength $engines]} {
  fail "no mlse_engine instance in $::env(CLUSTER_NETLIST)"
}
puts "engines: [join $engines {, }]"
elapsed linked

# a SPEF that names a net or pin the netlist lacks belongs to another layout
proc read_parasitics {file {path ""}} {
  set log [quietly [concat read_spef [expr {$path eq "" ? {} : [list -path $path]}] [list $file]]]
  if {[regexp -line {^.*[Ww]arning.* not found.*$} $log line]} {
    fail "$file does not match the netlist: $line"
  }
}

# parasitics: the top's own and one engine SPEF for every instance, or a
# list of one file per instance in the order above
if {$stage eq "final"} {
  set engine_spefs $::env(ENGINE_SPEF)
  if {[llength $engine_spefs] == 1} {
    set engine_spefs [lrepeat [llength $engines] $engine_spefs]
  }
  if {[llength $engine_spefs] != [llength $engines]} {
    fail "[llength $engine_spefs] engine SPEF files for [llength $engines] engines"
  }
  foreach file [concat [list $::env(CLUSTER_SPEF)] $engine_spefs] {
    if {![file exists $file]} {
      fail "no parasitics $file"
    }
  }
} else {
  puts "note: placed netlists, no parasitics and ideal clocks"
}

# constraints: the project's SDC. On placed netlists its clocks are ideal. On
# the final netlists its port budgets count from the register that the top's
# own timing found nearest the mean clock arrival of the top's registers, as
# named in the top's stand-alone SDC of the hand-off. Measured here, that mean
# would take in the engines' registers too and move every port budget of the
# top, so the measurement that the SDC sources is left out and at_mean_arrival
# returns the top's own reference
set ::clock_tree_built [expr {$stage eq "final"}]
set sdc constraints/mlse_cluster.$mode.sdc
if {![file exists $sdc]} {
  fail "no constraints $sdc"
}
if {$stage eq "final"} {
  set handoff [file join $::env(FLAT_HANDOFF) mlse_cluster.$mode.sdc]
  if {![file exists $handoff]} {
    fail "no stand-alone SDC $handoff"
  }
  set channel [open $handoff]
  set handoff_text [read $channel]
  close $channel
  foreach clock {clk fclk} {
    if {![regexp "set_input_delay \\S+ -clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]* -reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]" \
        $handoff_text -> pin]} {
      fail "$handoff names no reference pin for $clock"
    }
    set reference($clock) $pin
    puts "note: port budgets on $clock count from $pin, as in $handoff"
  }
  proc at_mean_arrival {clock} {
    list -clock $clock -reference_pin [get_pins $::reference($clock)]
  }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set measure "source /opt/signoff/sdc.tcl\n"
  if {[string first $measure $text] < 0} {
    fail "$sdc does not source the measurement of the mean clock arrival"
  }
  set sdc $out/mlse_cluster.$mode.sdc
  set channel [open $sdc w]
  puts -nonewline $channel [string map [list $measure ""] $text]
  close $channel
}
set log [quietly { read_sdc $sdc }]
puts -nonewline $log
if {[regexp -line {^.*[Ww]arning.* not found.*$} $log line]} {
  fail "$sdc matches nothing: $line"
}
set warnings [regexp -all -line {^Warning} $log]
if {$warnings} {
  puts "note: $sdc gives $warnings warnings, none about an object that matches nothing"
}
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, which leaves every gated flop without a clock. In shift mode the case
# analysis therefore moves from the scan_en port to the scan flops' SE pins,
# and scan_en, which sign-off holds at 1, reaches the clock gates with the
# budgets and the reference of the first chain's scan input
if {$mode eq "shift"} {
  set budgets {}
  if {$stage eq "final"} {
    foreach line [split $handoff_text "\n"] {
      if {![string match {set_input_delay *} $line] || ![string match {*-clock \[get_clocks {clk}\]*} $line]
          || ![string match {*\[get_ports {scan_in\[0\]}\]} $line]} continue
      if {![regexp {^set_input_delay (\S+) .* -(min|max) } $line -> delay side]} {
        fail "$handoff: no delay and side in: $line"
      }
      set scan_reference ""
      regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> scan_reference
      dict set budgets $side [list $delay $scan_reference]
    }
    if {![dict exists $budgets min] || ![dict exists $budgets max]} {
      fail "$handoff: no min and max input delay of scan_in\[0\] on clk"
    }
  } else {
    set budgets {min {0 {}} max {0 {}}}
  }
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  set_case_analysis 1 $scan_enables
  dict for {side budget} $budgets {
    lassign $budget delay scan_reference
    set options [list -clock clk -$side]
    if {$scan_reference ne ""} {
      lappend options -reference_pin [get_pins $scan_reference]
    }
    if {$side eq "max"} {
      lappend options -add_delay
    }
    set_input_delay $delay {*}$options [get_ports scan_en]
  }
  puts "note: shift mode holds [llength $scan_enables] scan flop SE pins at 1 instead of the scan_en port; scan_en takes the budgets of scan_in\[0\]: $budgets"
}
elapsed "constraints read"

# the engines' SRAM views are typical-only, so their delays carry 10% as in
# the engine's own constraints
set srams [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# parasitics once the SDC has set the port loads, which count only in a
# parasitic read that follows them. The top goes first, because an engine's
# SPEF joins its port nets to the top's nets only when the top's are there
if {$stage eq "final"} {
  read_parasitics $::env(CLUSTER_SPEF)
  foreach engine $engines file $engine_spefs {
    read_parasitics $file $engine
  }
  elapsed "parasitics read"
  set annotation [quietly { report_parasitic_annotation -report_unannotated }]
  set file [open $out/annotation.txt w]
  puts $file $annotation
  close $file
  set count ""
  set partial 0
  set names {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section whole
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
    } elseif {$count ne "" && $section eq "whole" && [string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  if {$count eq ""} {
    fail "no count of unannotated drivers in $out/annotation.txt"
  }

  # an output that nothing reads has no net to annotate
  set loaded {}
  foreach name $names {
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      fail "unannotated driver $name is in no netlist"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets without parasitics, for example [lindex $loaded 0], see $out/annotation.txt"
  }
  if {$partial} {
    fail "$partial nets with loads outside their parasitics, see $out/annotation.txt"
  }
  puts "parasitics: every loaded net annotated, $count unloaded drivers"
  elapsed "annotation checked"
}

# only the asynchronous resets go without an input delay, as they carry a bound
set async_inputs {rst_n frst_n}
set faults {}
foreach check {-no_clock -multiple_clock -loops -generated_clocks -no_output_delay -no_input_delay -unconstrained_endpoints} {
  set log [string trim [quietly [list check_setup -verbose $check]]]
  if {$log eq ""} continue
  puts $log
  if {$check eq "-no_input_delay"} {
    foreach line [lrange [split $log "\n"] 1 end] {
      if {[string trim $line] ni $async_inputs} {
        lappend faults "no input delay on [string trim $line]"
      }
    }
  } else {
    lappend faults "check_setup $check: [lindex [split $log "\n"] 0]"
  }
}
if {[llength $faults]} {
  fail [join $faults "; "]
}
elapsed "check_setup"

# worst paths overall and across the engine boundary
set boundary [get_pins -of_objects [get_cells -filter "ref_name == mlse_engine" *]]
set file [open $out/summary.txt w]
set verdicts {}
foreach {check side} {setup max hold min} {
  set worst [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set total [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  report_checks -path_delay $side -group_path_count 10 -fields {slew capacitance fanout} > $out/${check}_paths.txt
  set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 20 -sort_by_slack]
  set across [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  sta::redirect_file_begin $out/${check}_boundary_paths.txt
  sta::report_path_ends $paths
  sta::redirect_file_end
  set line [format "%s flat %s %s %s: WNS %.1f ps, TNS %.1f ps (limit 0), worst across the engine boundary %s" \
    [expr {$worst >= 0 ? "PASS" : "FAIL"}] $mode $corner $check $worst $total \
    [expr {$across eq "none" ? "none" : [format "%.1f ps" $across]}]]
  if {$stage eq "placed"} {
    append line ", placed without parasitics"
  }
  puts $file $line
  lappend verdicts $line
}
close $file
elapsed reported
puts [join $verdicts "\n"]

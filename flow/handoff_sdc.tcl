source flow/load.tcl

set mode $::env(MODE)
set out $::env(OUT)

# the final stage's own session: setup at SS and hold at FF, the tree built and,
# in func, scan_en left free
read_db $build/6_final.odb
read_libraries
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::flow_scan_free 1
}

# the SDC is read before the parasitics, as in the final stage, so that each
# port budget counts from the same reference register
set sdc constraints/$design.$mode.sdc

# In shift, the SDC holds scan_en at 1, and OpenSTA passes no rising edge
# through a clock gate whose test enable is held at 1. The mean clock arrival
# would then be taken over the ungated registers alone, and the port budgets
# would count from a register that stands early of the mean of them all. While
# the reference is measured, the scan flops' SE pins are held at 1 in place of
# the port, so that the gates pass the clock; the port's case analysis is set
# again before any budget is applied, and it is what the written SDC holds
if {$mode eq "shift"} {
  set text [read [set channel [open $sdc]]]
  close $channel
  set hold "set_case_analysis 1 \[get_ports scan_en\]\n"
  set measure "source /opt/signoff/sdc.tcl\n"
  set at_hold [string first $hold $text]
  set at_measure [string first $measure $text]
  if {$at_hold < 0 || $at_measure < $at_hold} {
    error "handoff sdc: $sdc does not hold scan_en at 1 before it measures the mean clock arrival"
  }
  proc measure_with_gates_passing {} {
    rename ::at_mean_arrival ::at_mean_arrival_measured
    proc ::at_mean_arrival {clock} {
      set port [get_ports scan_en]
      set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
      if {![llength $enables]} {
        error "handoff sdc: no scan flop SE pins to hold in place of scan_en"
      }
      unset_case_analysis $port
      set_case_analysis 1 $enables
      set words [::at_mean_arrival_measured $clock]
      unset_case_analysis $enables
      set_case_analysis 1 $port
      puts "handoff sdc: $clock budgets count from [get_full_name [lindex $words 3]], measured with [llength $enables] SE pins held at 1 in place of scan_en"
      return $words
    }
  }
  set sdc $out.read.sdc
  set channel [open $sdc w]
  puts -nonewline $channel [string map [list $measure "${measure}measure_with_gates_passing\n"] $text]
  close $channel
}
read_constraints $sdc
if {$mode eq "shift"} {
  file delete $sdc
}
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}

set file [open $out.wns w]
puts $file [format "setup %.3f" [expr {1e12 * [sta::worst_slack_scene SS max]}]]
puts $file [format "hold %.3f" [expr {1e12 * [sta::worst_slack_scene FF min]}]]
close $file

# OpenSTA writes its own switch for timing through asynchronous sets into the
# SDC. It is kept as a comment, because no other tool reads it, and the
# read-back sets it from there. The units are stated, because the values are
# in the libraries' ps and fF
write_sdc -no_timestamp -digits 6 $out.written
set channel [open $out.written]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set channel [open $out w]
foreach line $lines {
  if {[regexp {^set sta_\w+ } $line]} {
    puts $channel "# OpenSTA only: $line"
    continue
  }
  puts $channel $line
  if {[regexp {^current_design } $line]} {
    puts $channel "set_units -time ps -capacitance fF"
  }
}
close $channel
file delete $out.written

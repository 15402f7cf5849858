# Repair of the shorts that the ECO stage's routing left. Each net in a short
# loses its wires and is routed again, with the global router's capacity on
# the shorted layer taken away around the marker, so that its new guides
# lead it round the place where the detailed router could not part it from
# its neighbour. A round is kept only if the router ends it with fewer
# violations than it started with; otherwise the stage keeps the database it
# was given. A level with no shorts gets its ECO database unchanged.
source flow/load.tcl
source flow/${design}_route.tcl
source flow/${design}_shorts.tcl

set input $build/5_3_eco.odb
set output $build/5_4_shorts.odb
set rounds [expr {[info exists short_rounds] ? $short_rounds : 0}]
set halo [expr {[info exists short_halo] ? $short_halo : 4.0}]

# a violation in the router's report: its type, sources, box and layer. Any
# line that does not parse stops the stage
proc read_violations {report} {
  if {![file exists $report]} {
    error "shorts: no router report $report"
  }
  set file [open $report]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set violations {}
  set i 0
  while {$i < [llength $lines]} {
    set head [lindex $lines $i]
    if {$head eq ""} {
      incr i
      continue
    }
    if {![regexp {^violation type: (.+)$} $head -> type]
        || ![regexp {^\s*srcs: (.*)$} [lindex $lines [expr {$i + 1}]] -> sources]
        || ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
               [lindex $lines [expr {$i + 2}]] -> x0 y0 x1 y1 layer]} {
      error "shorts: $report line [expr {$i + 1}] does not parse: $head"
    }
    lappend violations [list [string trim $type] $sources $x0 $y0 $x1 $y1 $layer]
    incr i 3
  }
  return $violations
}

# the signal nets named in the shorts of a report
proc shorted_nets {violations} {
  set nets {}
  foreach violation $violations {
    lassign $violation type sources x0 y0 x1 y1 layer
    if {$type ne "Short"} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        if {$name ni {VDD VSS}} {
          dict lappend nets $name [list $layer $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  return $nets
}

if {$rounds == 0} {
  file copy -force $input $output
  puts "shorts: no repair rounds are set for this level, its ECO database stands"
  exit
}

set report $build/reports/eco_drc.rpt
set violations [read_violations $report]
set nets [shorted_nets $violations]
puts "shorts: [llength $violations] violations after the ECO stage, [dict size $nets] signal nets in shorts"
file copy -force $input $output
file copy -force $report $build/reports/shorts_drc.rpt

set regions {}
for {set round 1} {$round <= $rounds && [dict size $nets] > 0} {incr round} {
  # the nets lose their wires and get new guides in a session of their own,
  # and the detailed router takes them in another, as in the ECO stage
  dict for {name markers} $nets {
    foreach marker $markers {
      lassign $marker layer x0 y0 x1 y1
      lappend regions [list $layer [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
  }
  set regions [lsort -unique $regions]
  set ::env(SHORTS_INPUT) 5_4_shorts.odb
  set ::env(SHORTS_NETS) [dict keys $nets]
  set ::env(SHORTS_REGIONS) $regions
  set ::env(SHORTS_GUIDED) 5_4_shorts_guided.odb
  set ::env(SHORTS_ROUTED) 5_4_shorts_round.odb
  set ::env(SHORTS_DRC) $build/reports/shorts_drc_$round.rpt
  puts "shorts: round $round routes [dict size $nets] nets again: [dict keys $nets]"
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/shorts_grt.tcl \
    |& tee $build/logs/5_4_shorts_grt_$round.log >@ stdout
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/shorts_route.tcl \
    |& tee $build/logs/5_4_shorts_route_$round.log >@ stdout

  set after [read_violations $::env(SHORTS_DRC)]
  puts "shorts: round $round ends at [llength $after] violations against [llength $violations]"
  if {[llength $after] >= [llength $violations]} {
    puts "shorts: round $round is dropped, the database of the round before stands"
    break
  }
  file rename -force $build/$::env(SHORTS_ROUTED) $output
  file copy -force $::env(SHORTS_DRC) $build/reports/shorts_drc.rpt
  set violations $after
  set nets [shorted_nets $violations]
}
file delete -force $build/5_4_shorts_guided.odb $build/5_4_shorts_round.odb
puts "shorts: [llength $violations] violations stand, [dict size $nets] signal nets in shorts"

# clock domain of every scan flop, traced from each clock port through
# buffers, inverters and clock gates
proc scan_flops_by_clock {clock_ports} {
  set block [ord::get_db_block]
  set domains {}
  foreach port $clock_ports {
    set flops {}
    set queue [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$inst findITerm SI] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $inst
          }
          continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    dict set domains $port $flops
  }
  return $domains
}

proc snake_order {flops axis band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set along [expr {$axis eq "y" ? $y : $x}]
    set across [expr {$axis eq "y" ? $x : $y}]
    set row [expr {int($along / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$across : $across}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# the flops of one clock go to their chains in strips across the port edge;
# each chain runs away from the ports in one half of its strip and back in the
# other, so that both ends lie near the pins
proc order_chains {flops chain_count axis} {
  set block [ord::get_db_block]
  set band [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {$axis eq "y" ? $x : $y}] $inst]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set total [llength $sorted]
  set chains {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $total / $chain_count}]
    set last [expr {($index + 1) * $total / $chain_count - 1}]
    set strip [lrange $sorted $first $last]
    set half [expr {[llength $strip] / 2}]
    set out [snake_order [lrange $strip 0 [expr {$half - 1}]] $axis $band]
    set back [lreverse [snake_order [lrange $strip $half end] $axis $band]]
    lappend chains [concat $out $back]
  }
  return $chains
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [regsub -all {\W+} [$inst getName] _]$pin]
    $iterm connect $net
  }
  return $net
}

# the RTL ties each scan output low, through a pass buffer or directly
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "scan: $port has no driver"
  }
  if {[string match TIELO* [[$driver getMaster] getName]]} {
    $bterm disconnect
    $bterm connect $net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $port_net
    return
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  set ties {}
  foreach iterm [$tie_net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {[llength [$tie_net getITerms]] == [llength $ties]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
}

# each scan input gets its own buffer at the pin, as every other input has
proc connect_scan_in {port inst} {
  global pass_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  # bus brackets in a new name would be read back as escaped in SPEF
  set name [regsub -all {\W+} $port _]
  lassign $pass_buffer cell input output
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}buffer]
  [$buffer findITerm $input] connect $net
  set buffered [odb::dbNet_create $block ${name}buffered]
  [$buffer findITerm $output] connect $buffered
  [$inst findITerm SI] connect $buffered
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc is_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# the first and last flops of a chain meet the scan ports, whose budgets count
# from the mean clock arrival of the free registers; a gated branch may stand
# off that mean, so the free flops nearest each end take the end places
proc free_chain_ends {chain} {
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set inst [lindex $chain $index]
    if {![is_gated $inst]} {
      set chain [linsert [lreplace $chain $index $index] 0 $inst]
      break
    }
  }
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![is_gated $inst] && ![is_sync_first_stage $inst]} {
      set chain [linsert [lreplace $chain $index $index] end $inst]
      break
    }
  }
  return $chain
}

proc is_sync_first_stage {inst} {
  return [regexp {sync\.stage(\[\d+\])?\$} [$inst getName]]
}

# chains by clock: {clock {port_indices}}; the lowest port index takes the
# strip nearest the origin
proc stitch_scan_chains {chain_ports axis chain_max report} {
  set block [ord::get_db_block]
  set domains [scan_flops_by_clock [dict keys $chain_ports]]
  set all_scan 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      incr all_scan
    }
  }
  set file [open $report w]
  set stitched 0
  foreach {clock ports} $chain_ports {
    set flops [dict get $domains $clock]
    set chains [order_chains $flops [llength $ports] $axis]
    foreach chain $chains index $ports {
      if {[llength $chain] > $chain_max} {
        error "scan: chain $index has [llength $chain] flops, more than $chain_max"
      }
      if {[info exists ::scan_free_ends] && $::scan_free_ends} {
        set chain [free_chain_ends $chain]
      }
      if {[is_sync_first_stage [lindex $chain end]]} {
        set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
      }
      connect_scan_in "scan_in\[$index\]" [lindex $chain 0]
      for {set position 1} {$position < [llength $chain]} {incr position} {
        set previous [lindex $chain [expr {$position - 1}]]
        [[lindex $chain $position] findITerm SI] connect [output_net $previous QN]
      }
      connect_scan_out "scan_out\[$index\]" [output_net [lindex $chain end] QN]
      puts $file [format "chain %d clock %s flops %d first %s last %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      incr stitched [llength $chain]
    }
  }
  close $file
  if {$stitched != $all_scan} {
    error "scan: $stitched of $all_scan scan flops stitched"
  }
  puts "scan: $stitched flops in [llength [concat {*}[dict values $chain_ports]]] chains"
}

# Repair on extracted wires and the incremental route after it, for both levels

# A cell's master without its Vt, since the three flavours share one footprint and one set of pin shapes
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
  return $stem
}

proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Nets on new, resized or moved cells lose their wires, so the router takes them afresh. A cell that only
# changed its Vt keeps its wires.
proc unroute_changed {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location orient
      if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation] &&
          $orient eq [$inst getOrient]} continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $touched] nets to route again"
}

# Port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read.
# Picked on estimates, it read 37 ps late on the slice's extracted wires, so the SDC is read again on them,
# as sign-off reads it.
proc read_constraints_again {} {
  read_sdc $::env(PNR_SDC)
}

# repairs is a list of commands run between the incremental route's start and end. Changes that keep every
# footprint, such as a swap of Vt, go in first: made inside the session, they would cost their nets' wires.
proc eco_round {spef repairs fill_cells {first {}}} {
  global_connect
  extract_for_timing $spef
  read_constraints_again
  foreach command $first {
    uplevel #0 $command
  }
  set before [placed_cells]
  remove_fillers
  global_route -start_incremental
  foreach command $repairs {
    uplevel #0 $command
  }
  detailed_placement
  check_placement
  unroute_changed $before
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement
}

# The router's timer gives a driver on a net under case analysis no output slew, so the scan_en tree's slew
# goes unseen while the port is held; sign-off reads it in full. Slew steps therefore run with scan_en free,
# and it is held low again afterwards, as the flow times function mode.
proc with_scan_enable_free {command} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set result [uplevel 1 $command]
  set_case_analysis 0 $port
  return $result
}

# The drivers of nets over the slew limit take the SLVT cell of the same
# function and size. It has the same footprint, so no cell moves and no wire
# changes, which a repair that buffers can't promise on a finished route.
proc swap_slew_drivers {corner} {
  with_output_to_variable text { report_check_types -max_slew -violators -corner $corner }
  set block [ord::get_db_block]
  set swapped {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]} continue
      if {$faster in $::kit_update_cells} continue
      set target [[ord::get_db] findMaster $faster]
      if {$target eq "NULL"} continue
      $inst swapMaster $target
      lappend swapped "[$inst getName] $master $faster"
    }
  }
  set swapped [lsort -unique $swapped]
  puts "slew swaps: [llength $swapped]"
  foreach swap $swapped { puts "  $swap" }
  return [llength $swapped]
}

# A net still over a slew limit (ps, under the library's, since sign-off's
# extraction can read some nets slower) at a cell's pin, as macros keep their
# own limits, gets one buffer halfway between its
# driver and its loads beyond reach (um), which then hang on the buffer. It is
# placed by location, so only that net and the buffer's own are routed again.
proc buffer_slow_nets {corner buffer_cell reach limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -corner $corner }
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} continue
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
    dict set nets [get_full_name $net] $net
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
    if {!$found} continue
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $load]
      lassign [$iterm getAvgXY] found x y
      if {!$found || [[$iterm getInst] isDoNotTouch] || abs($x - $x0) + abs($y - $y0) < $reach * $dbu} continue
      lappend far $load
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {![llength $far]} continue
    set x [expr {($x0 + $sum_x / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($y0 + $sum_y / [llength $far]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $far -location [list $x $y] \
      -buffer_name slew_buffer -net_name slew_buffer_net
    puts [format "slew buffer %d: %s, %d of its loads, at %.1f %.1f" $count $name [llength $far] $x $y]
    incr count
  }
  puts "slew buffers: $count"
  return $count
}

# A register whose clock pin is over the clock slew limit (ps) at a corner and
# stands beyond reach (um) of the rest of its leaf gets a buffer of its own
# beside it. Moving the register instead rerouted its data nets through the
# crowded north strip of the slice, one of them 160 um round. With from_parent,
# the buffer is fed from the net ahead of the leaf's own buffer, so that the
# register keeps about the leaf's arrival: fed from the leaf, two of the top's
# port registers came 65 ps after the mean, against a limit of 43.5.
proc buffer_far_clock_sinks {corner limit reach buffer_cell {from_parent 0}} {
  set_max_transition -clock_path $limit [all_clocks]
  with_output_to_variable text { report_check_types -max_slew -violators -corner $corner }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$inst isDoNotTouch] || [[$iterm getNet] isDoNotTouch]} continue
    set sum_x 0.0
    set sum_y 0.0
    set others 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] || [$other getInst] eq $inst} continue
      lassign [[$other getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr others
    }
    if {!$others} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($sum_x / $others - $x) + abs($sum_y / $others - $y) < $reach * $dbu} continue
    set leaf_driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set leaf_driver [$other getInst] }
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_sink_buffer -net_name clock_sink_buffer_net]
    set fed leaf
    if {$from_parent && $leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
      set parent [[$leaf_driver findITerm A] getNet]
      set input [[sta::sta_to_db_inst $buffer] findITerm A]
      $input disconnect
      $input connect $parent
      set fed [$parent getName]
    }
    puts "clock sink buffer: [$inst getName] fed from $fed"
    incr count
  }
  puts "clock sink buffers: $count"
}

# Power recovery: a cell with setup slack at the corner moves to the next higher Vt (SLVT to LVT, LVT to RVT),
# which leaks less. The footprint stays, so no cell moves and no wire changes. Cells go in batches from the
# most slack down. Where a batch takes a path under the target slack (ps), the batch's cells on that path
# go back. Clock cells, kept cells and drivers already near the slew limit (ps) stay as they are.
proc next_vt {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} higher]} { return $higher }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} higher]} { return $higher }
  return ""
}

proc cell_setup_slack {inst corner} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc cell_output_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc recover_power_by_vt {corner target slew_limit} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    set higher [next_vt [$master getName]]
    if {$higher eq "" || $higher in $::kit_update_cells || [regexp {x1p|xp} $higher]} continue
    if {[string match ICG* [$master getName]]} continue
    set clock 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock || [$db findMaster $higher] eq "NULL"} continue
    lappend candidates $inst
  }
  puts "power recovery: [llength $candidates] cells may move to a higher Vt"

  set swapped 0
  set kept_back 0
  foreach threshold {300 200 150 100 70 50 35} {
    set batch {}
    foreach inst $candidates {
      if {[cell_setup_slack $inst $corner] < $threshold} continue
      if {[cell_output_slew $inst] > 0.6 * $slew_limit} continue
      set old [[$inst getMaster] getName]
      $inst swapMaster [$db findMaster [next_vt $old]]
      dict set batch [$inst getName] [list $inst $old]
    }
    for {set round 0} {$round < 20} {incr round} {
      set paths [find_timing_paths -path_delay max -corner $corner -slack_max $target \
        -group_path_count 10000 -endpoint_path_count 1]
      if {![llength $paths]} break
      set back 0
      foreach path $paths {
        foreach point [get_property $path points] {
          set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
          if {![dict exists $batch $name]} continue
          lassign [dict get $batch $name] inst old
          $inst swapMaster [$db findMaster $old]
          dict unset batch $name
          incr back
        }
      }
      incr kept_back $back
      if {!$back} break
    }
    incr swapped [dict size $batch]
    set candidates [lmap inst $candidates { expr {[dict exists $batch [$inst getName]] ? [continue] : $inst} }]
    set worst [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
    puts [format "power recovery above %d ps of slack: %d cells to a higher Vt, worst slack %.1f ps" \
      $threshold [dict size $batch] $worst]
  }
  puts "power recovery: $swapped cells to a higher Vt, $kept_back taken back"
  return $swapped
}

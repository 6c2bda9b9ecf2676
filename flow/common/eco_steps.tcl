# Repair on extracted wires and the incremental route after it, for both levels

proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Nets on new, resized or moved cells lose their wires, so the router takes them afresh
proc unroute_changed {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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

# repairs is a list of commands run between the incremental route's start and end
proc eco_round {spef repairs fill_cells} {
  global_connect
  extract_for_timing $spef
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

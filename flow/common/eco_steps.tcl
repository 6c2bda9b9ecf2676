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

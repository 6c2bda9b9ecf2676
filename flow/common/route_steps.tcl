# Nets at the markers that the detailed route and its mending pass left are
# routed again from fresh global routes, with every other wire kept.
proc reroute_marked_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} { dict set names $name 1 }
  }
  set block [ord::get_db_block]
  global_route -start_incremental
  set count 0
  foreach name [dict keys $names] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
  }
  global_route -end_incremental
  puts "nets routed again at the markers: $count"
}

# Every signal net's wire is removed; the global routes stay as the detailed route's guides. The clock
# trees keep theirs: routed again, they moved registers' clocks by up to 80 ps.
proc destroy_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

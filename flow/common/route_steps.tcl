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

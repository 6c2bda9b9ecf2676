# Stage figures: setup and hold per clock and corner, cells, skew

proc slack_totals {clock corner delay} {
  set worst [find_timing_paths -path_delay $delay -corner $corner -path_group $clock]
  if {![llength $worst]} { return {{} 0.0 0} }
  set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  list [get_property [lindex $worst 0] slack] $total [llength $paths]
}

proc report_stage {name} {
  set block [ord::get_db_block]
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[regexp {^(BUF|HB)} [$master getName]]} { incr buffers }
  }

  set lines [list [format "%-10s %-6s %-6s %10s %10s %8s" clock corner check wns_ps tns_ps failing]]
  foreach clock {sched_clk bus_clk} {
    foreach {corner delay check} {SS max setup FF max setup SS min hold FF min hold} {
      lassign [slack_totals $clock $corner $delay] worst total count
      if {$worst eq ""} { set worst nan }
      lappend lines [format "%-10s %-6s %-6s %10.1f %10.1f %8d" $clock $corner $check $worst $total $count]
    }
  }
  lappend lines "cells $cells, of them buffers $buffers"
  set summary [join $lines \n]
  puts $summary

  set out [open $::reports/$name.rpt w]
  puts $out $summary
  close $out
  report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::reports/$name.rpt
  report_checks -path_delay min -corner FF -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::reports/$name.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::reports/$name.rpt
}

# Placed design figures: slack per clock at the slow corner, cells, utilization

proc report_placed {name} {
  set file $::reports/$name.rpt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }

  set lines {}
  lappend lines [format "%-14s %-6s %10s %10s %8s" clock check wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach {check delay corner} {setup max SS hold min FF} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $clock_name \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -path_group $clock_name] 0] slack]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      lappend lines [format "%-14s %-6s %10.1f %10.1f %8d" $clock_name $check/$corner $worst $total [llength $paths]]
    }
  }
  lappend lines [format "cells %d (slvt %.1f%%), cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells [expr {100.0 * $slvt / max($cells, 1)}] $cell_area $macro_area $core_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  set banned [kit_update_instances]
  lappend lines "kit-update cells: [llength $banned][expr {[llength $banned] ? " ([lrange $banned 0 4])" : ""}]"
  set summary [join $lines \n]
  puts $summary

  set out [open $file w]
  puts $out $summary
  close $out
  report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -corner FF -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

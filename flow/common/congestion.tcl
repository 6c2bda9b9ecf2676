# Congestion map from the global route: overflow per layer, and a CSV of
# bins (x1,y1,x2,y2 in um, then the usage over capacity of the busier
# direction) for the picture

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set bin_cells [expr {max(1, round($congestion_bin * $dbu / ([lindex $xs 1] - [lindex $xs 0])))}]

set layers {}
lassign [split [join $routing_layers -] -] low high
set low_level [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $low_level && $level <= $high_level} { lappend layers $layer }
}

set overflow {}
set bins {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set bin_x [expr {$i / $bin_cells}]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set bin_y [expr {$j / $bin_cells}]
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set direction [$layer getDirection]
      dict incr overflow [$layer getName] [expr {max(0, int($usage - $capacity))}]
      set key "$bin_x $bin_y $direction"
      if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] used available
        dict set bins $key [list [expr {$used + $usage}] [expr {$available + $capacity}]]
      } else {
        dict set bins $key [list $usage $capacity]
      }
    }
  }
}

set heat {}
dict for {key totals} $bins {
  lassign $key bin_x bin_y direction
  lassign $totals used available
  set ratio [expr {$available > 0 ? $used / double($available) : ($used > 0 ? 9.0 : 0.0)}]
  set cell "$bin_x $bin_y"
  if {![dict exists $heat $cell] || [dict get $heat $cell] < $ratio} { dict set heat $cell $ratio }
}

set csv [open $reports/congestion.csv w]
puts $csv "x1,y1,x2,y2,usage"
set worst 0.0
dict for {cell ratio} $heat {
  lassign $cell bin_x bin_y
  set i1 [expr {$bin_x * $bin_cells}]
  set j1 [expr {$bin_y * $bin_cells}]
  set i2 [expr {min($i1 + $bin_cells, [llength $xs] - 1)}]
  set j2 [expr {min($j1 + $bin_cells, [llength $ys] - 1)}]
  puts $csv [format "%.2f,%.2f,%.2f,%.2f,%.3f" \
    [expr {[lindex $xs $i1] / double($dbu)}] [expr {[lindex $ys $j1] / double($dbu)}] \
    [expr {[lindex $xs $i2] / double($dbu)}] [expr {[lindex $ys $j2] / double($dbu)}] $ratio]
  set worst [expr {max($worst, $ratio)}]
}
close $csv

set total 0
set summary [open $reports/congestion.rpt w]
foreach layer $layers {
  set name [$layer getName]
  set total [expr {$total + [dict get $overflow $name]}]
  puts $summary [format "%-4s overflow %6d" $name [dict get $overflow $name]]
}
puts $summary [format "total overflow %d, busiest %.1f um bin at %.0f%% of capacity" $total $congestion_bin [expr {100 * $worst}]]
close $summary
puts [format "congestion: total overflow %d, busiest bin at %.0f%% of capacity" $total [expr {100 * $worst}]]

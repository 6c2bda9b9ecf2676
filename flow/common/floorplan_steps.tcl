# Floorplan steps shared by both levels

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

# Rows narrower than the tap rule allows get a placement blockage, because
# tapcell leaves such row pieces without taps.
proc block_short_rows {halo min_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [$core xMin]
  set core_ux [$core xMax]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo_dbu [expr {round($halo * $dbu)}]
  set min_dbu [expr {round($min_width * $dbu)}]

  set keepouts {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }

  set runs {}
  for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
    set taken {}
    foreach box $keepouts {
      lassign $box x1 y1 x2 y2
      if {$y1 < $y + $row_height && $y2 > $y} { lappend taken [list [expr {max($x1, $core_lx)}] [expr {min($x2, $core_ux)}]] }
    }
    if {![llength $taken]} continue
    set x $core_lx
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $core_ux $core_ux]]] {
      lassign $span from to
      if {$from > $x && $from - $x < $min_dbu} {
        dict lappend runs "$x $from" $y
      }
      set x [expr {max($x, $to)}]
    }
  }

  set count 0
  dict for {span rows} $runs {
    lassign $span x1 x2
    set start [lindex $rows 0]
    set last $start
    foreach y [concat [lrange $rows 1 end] -1] {
      if {$y == $last + $row_height} {
        set last $y
        continue
      }
      set blockage [odb::dbBlockage_create $block $x1 $start $x2 [expr {$last + $row_height}]]
      incr count
      set start $y
      set last $y
    }
  }
  puts "short rows: $count placement blockages"
}

# A hard placement blockage over a rectangle (um), row by row, round the fixed cells in it (taps and end caps)
proc block_around_fixed {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lx [expr {round($x1 * $dbu)}]
  set ux [expr {round($x2 * $dbu)}]
  set ly [expr {round($y1 * $dbu)}]
  set uy [expr {round($y2 * $dbu)}]
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $ly || [$box yMax] > $uy || [$box xMax] <= $lx || [$box xMin] >= $ux} continue
    set from [expr {max($lx, [$box xMin])}]
    set to [expr {min($ux, [$box xMax])}]
    set taken {}
    foreach inst [$block getInsts] {
      if {![$inst isFixed]} continue
      set ibox [$inst getBBox]
      if {[$ibox yMin] >= [$box yMax] || [$ibox yMax] <= [$box yMin]} continue
      if {[$ibox xMax] <= $from || [$ibox xMin] >= $to} continue
      lappend taken [list [$ibox xMin] [$ibox xMax]]
    }
    set x $from
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $to $to]]] {
      lassign $span a b
      if {$a > $x} {
        odb::dbBlockage_create $block $x [$box yMin] [expr {min($a, $to)}] [$box yMax]
        incr count
      }
      set x [expr {max($x, $b)}]
    }
  }
  return $count
}

# Spare cells in the base layers, for a fix that changes the metal layers alone
#
# A cluster holds the mix of $spare_mix (master, count, kind) and two ties. It
# stands at each of $spare_sites (um), which the level's settings lay out where
# its logic sits. Every input of a spare gate, and the D pin of a spare
# register, hangs on the cluster's TIELO; gate outputs stay open, and so does
# the TIEHI's, which a fix may take as a constant one. Every spare's name
# starts with $spare_prefix and names its cluster: ${spare_prefix}cNN_KINDk,
# ties ${spare_prefix}cNN_tielo and _tiehi, and the tie net ${spare_prefix}cNN_lo.
#
# The clusters go in after global placement, so that placement and the trees
# come out as without them, and before detailed placement, which works round
# them: each spare takes the nearest free sites to its cluster's site and is
# fixed. A spare register joins the chain of the nearest register on the
# free-running clock, just ahead of it, and takes its scan enable. It comes
# off the clock while the tree is built, which would otherwise stretch every
# branch to the clusters in the channels and the north strip, and then hangs
# on the nearest leaf of the free-running tree.
#
# Gates, ties and tie nets are dont_touch from the start, so that no repair
# sizes, buffers, swaps or removes them; the registers once they hang on the
# tree (spare_registers_dont_touch).

proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    lappend pins [$mterm getName]
  }
  return $pins
}

proc spare_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "spare cells: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $port connect $net
  }
  return $net
}

# Free stretches of each row, in database units, beside the fixed cells,
# macros with their halo, and hard blockages; placed cells will make way
proc spare_free_rows {halo} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set by_height [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ylo [$box yMin]
    set yhi [$box yMax]
    set cuts {}
    foreach t $taken {
      lassign $t x0 y0 x1 y1
      if {$y1 <= $ylo || $y0 >= $yhi} continue
      lappend cuts [list $x0 $x1]
    }
    set free {}
    set at [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 > $at} { lappend free [list $at $x0] }
      if {$x1 > $at} { set at $x1 }
    }
    if {$at < [$box xMax]} { lappend free [list $at [$box xMax]] }
    # Rows that share a height, such as a channel's and the band's, are one row here
    if {[dict exists $by_height $ylo]} {
      lassign [dict get $by_height $ylo] orient xorigin site before
      set free [concat $before $free]
    } else {
      set orient [$row getOrient]
      set xorigin [$box xMin]
      set site [[$row getSite] getWidth]
    }
    dict set by_height $ylo [list $orient $xorigin $site $free]
  }
  set rows {}
  dict for {ylo entry} $by_height {
    lassign $entry orient xorigin site free
    set merged {}
    foreach run [lsort -integer -index 0 $free] {
      lassign $run x0 x1
      if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        if {$x1 > [lindex $merged end 1]} { lset merged end 1 $x1 }
      } else {
        lappend merged [list $x0 $x1]
      }
    }
    lappend rows [list $ylo $orient $xorigin $site $merged]
  }
  return $rows
}

# The nearest free stretch for a cell of this width, on the site grid; the row list comes back with it taken
proc spare_take_place {rows_var x y width} {
  upvar $rows_var rows
  set best ""
  set best_cost 1e18
  set index 0
  foreach row $rows {
    lassign $row ylo orient xorigin site free
    set dy [expr {abs($ylo - $y)}]
    if {$dy < $best_cost} {
      set k 0
      foreach run $free {
        lassign $run x0 x1
        set lo [expr {$xorigin + (($x0 - $xorigin + $site - 1) / $site) * $site}]
        set hi [expr {$x1 - $width}]
        if {$hi >= $lo} {
          set want [expr {$x - $width / 2}]
          set at [expr {$want < $lo ? $lo : ($want > $hi ? $hi : $want)}]
          set at [expr {$xorigin + (($at - $xorigin) / $site) * $site}]
          if {$at < $lo} { set at $lo }
          set cost [expr {$dy + abs($at + $width / 2 - $x)}]
          if {$cost < $best_cost} { set best_cost $cost; set best [list $index $k $at $ylo $orient] }
        }
        incr k
      }
    }
    incr index
  }
  if {$best eq ""} { error "spare cells: no room near [expr {$x / 1000.0}] [expr {$y / 1000.0}]" }
  lassign $best index k at ylo orient
  set row [lindex $rows $index]
  set free [lindex $row 4]
  lassign [lindex $free $k] x0 x1
  set pieces {}
  if {$at > $x0} { lappend pieces [list $x0 $at] }
  if {$at + $width < $x1} { lappend pieces [list [expr {$at + $width}] $x1] }
  lset row 4 [lreplace $free $k $k {*}$pieces]
  lset rows $index $row
  return [list $at $ylo $orient]
}

# Create every cluster, give each cell the nearest free sites around the
# cluster's site, and fix it
proc create_spare_clusters {sites mix tie_lo tie_hi clock_port halo} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock [spare_port_net $clock_port]
  set lo_master [$db findMaster $tie_lo]
  set hi_master [$db findMaster $tie_hi]
  if {$lo_master eq "NULL" || $hi_master eq "NULL"} { error "spare cells: no tie master $tie_lo or $tie_hi" }
  set rows [spare_free_rows [expr {round($halo * $dbu)}]]

  set created {}
  set index 0
  foreach site $sites {
    lassign $site x y
    set cluster [format "%sc%02d" $::spare_prefix $index]
    set lo [odb::dbInst_create $block $lo_master ${cluster}_tielo]
    set lo_net [odb::dbNet_create $block ${cluster}_lo]
    foreach mterm [$lo_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} { [$lo findITerm [$mterm getName]] connect $lo_net }
    }
    set members [list $lo [odb::dbInst_create $block $hi_master ${cluster}_tiehi]]
    foreach {master_name count kind} $mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "spare cells: no master $master_name" }
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master ${cluster}_${kind}$k]
        foreach pin [spare_input_pins $master] {
          switch -- $pin {
            CLK { [$inst findITerm CLK] connect $clock }
            SE - SI {}
            default { [$inst findITerm $pin] connect $lo_net }
          }
        }
        lappend members $inst
      }
    }
    # Widest cells first, each on the nearest free sites
    set widths {}
    foreach inst $members { lappend widths [list $inst [[$inst getMaster] getWidth]] }
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    foreach entry [lsort -integer -decreasing -index 1 $widths] {
      lassign $entry inst width
      lassign [spare_take_place rows $cx $cy $width] at ylo orient
      $inst setOrient $orient
      $inst setLocation $at $ylo
      $inst setPlacementStatus FIRM
      if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
      lappend created $inst
    }
    incr index
  }
  foreach net [$block getNets] {
    if {[string match $::spare_prefix* [$net getName]]} { $net setDoNotTouch 1 }
  }
  puts "spare cells: [llength $created] in [llength $sites] clusters"
  stitch_spare_registers $created $clock
  return $created
}

# The top's scan_en tree is dont_touch once it is built
proc spare_connect {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Each spare register into the chain of the nearest stitched register on the
# same clock net, just ahead of it, with that register's scan enable
proc stitch_spare_registers {spares clock} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {[string match $::spare_prefix* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $clock || [[$inst findITerm SI] getNet] eq "NULL"} continue
    lappend chained [list $inst {*}[$inst getLocation]]
  }
  if {![llength $chained]} { error "spare cells: no stitched register on [$clock getName]" }
  set count 0
  foreach spare $spares {
    if {![string match SDF* [[$spare getMaster] getName]]} continue
    lassign [$spare getLocation] x y
    set best ""
    set best_distance 1e18
    foreach entry $chained {
      lassign $entry inst ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} { set best_distance $distance; set best $inst }
    }
    set feed [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    spare_connect [$spare findITerm SI] $feed
    set link [odb::dbNet_create $block [$spare getName]_scan]
    [$spare findITerm QN] connect $link
    [$best findITerm SI] connect $link
    spare_connect [$spare findITerm SE] [[$best findITerm SE] getNet]
    incr count
  }
  puts "spare cells: $count registers stitched into the chains"
}

# Spare registers off the clock before the tree is built
proc detach_spare_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::spare_prefix* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "spare cells: [$inst getName] has no clock" }
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
  return $detached
}

# Each on the nearest net of the built tree that clocks registers, reached
# from the clock's port net through buffers alone, so never behind a clock gate.
# Where that net's nearest pin lies beyond reach (um), as over the top's sparse
# stretches, the register gets a buffer of its own halfway to it: a leaf's wire
# run out that far broke the clock slew limit. A net higher in the tree would
# be nearer, but would clock the spare hundreds of ps ahead of the registers
# that an ECO gives it.
proc hang_spares_on_leaves {detached corner {reach 0} {buffer ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [dict create]
  set farthest 0.0
  set buffered 0
  foreach entry $detached {
    lassign $entry iterm root
    if {![dict exists $leaves [$root getName]]} {
      set nets {}
      foreach candidate [tree_nets $root $corner] {
        lassign $candidate net points
        foreach load [$net getITerms] {
          if {[string match SDF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
            lappend nets [list $net $points]
            break
          }
        }
      }
      if {![llength $nets]} { error "spare cells: no leaf below [$root getName]" }
      dict set leaves [$root getName] $nets
    }
    lassign [pin_centre $iterm] x y
    lassign [nearest_net [dict get $leaves [$root getName]] $x $y] best best_distance at
    if {$reach > 0 && $buffer ne "" && $best_distance > $reach * $dbu} {
      set inst [$iterm getInst]
      set master [[ord::get_db] findMaster $buffer]
      set name clock_sink_buffer_spare_$buffered
      set tap [odb::dbInst_create $block $master $name]
      # Halfway between the net's nearest pin and the register, so each wire is half as long
      lassign $at px py
      $tap setLocation [expr {round(($px + $x) / 2.0)}] [expr {round(($py + $y) / 2.0)}]
      $tap setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$tap findITerm Y] connect $net
      [$tap findITerm A] connect $best
      $iterm connect $net
      incr buffered
    } else {
      $iterm connect $best
    }
    set farthest [expr {max($farthest, $best_distance / double($dbu))}]
  }
  if {$buffered} { detailed_placement }
  puts [format "spare cells: %d registers hung on their nearest leaves, %d of them beyond %.0f um on a buffer of\
    their own; the farthest %.1f um from a leaf pin" [llength $detached] $buffered $reach $farthest]
}

# The net of a list of {net points} with a pin nearest to (x, y), the distance and that pin (database units)
proc nearest_net {candidates x y} {
  set best ""
  set best_distance 1e18
  set at {}
  foreach candidate $candidates {
    lassign $candidate net points
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} { set best_distance $distance; set best $net; set at $point }
    }
  }
  return [list $best $best_distance $at]
}

# After the tree: registers too may no longer be sized or moved
proc spare_registers_dont_touch {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spare cells: $count registers made dont_touch"
}

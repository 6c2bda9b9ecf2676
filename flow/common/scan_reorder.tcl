# Scan chains in clock-leaf order
#
# Chains stitched by place before the tree hop between leaf buffers every few
# flops, and the skew between neighbours then needs hold buffers on the scan
# input of about half the flops. After the tree each chain keeps its flops but
# takes them leaf by leaf, nearest flop first, and ends on its old last flop,
# so the way out to scan_out is left exactly as it was. Buffers and inverters
# left driving nothing on the old scan paths are removed.

proc chain_next {net} {
  # Flops whose scan input hangs on this net, through buffers and inverter pairs on the way
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        if {!$inverted} { lappend found $inst }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue [list $next [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]] }
      }
    }
  }
  return $found
}

proc leaf_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

# Rising clock arrival at the driver of a leaf net
proc leaf_arrival {name corner} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { return 0.0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
      if {$arrival ne ""} { return $arrival }
    }
  }
  return 0.0
}

# With a corner, the next leaf is the nearest one whose clock arrives no later than the current leaf's,
# plus the tolerance (ps), so that the hop needs no hold buffer. Where none is left, the chain goes on at
# the latest leaf that remains.
proc reorder_chain {index {corner ""} {tolerance 0.0}} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  set head [$port getNet]
  set members {}
  set net $head
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    if {$inst in $members} break
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $members] < 2} { error "scan chain $index: [llength $members] flops found" }

  # The old tail stays last, on its way out to scan_out, and its leaf comes last
  set tail [lindex $members end]
  set tail_leaf [leaf_net $tail]

  # Leaf by leaf: from the old first flop, always the nearest flop left on the current leaf, and then
  # the leaf whose nearest flop is closest
  set by_leaf [dict create]
  set last_leaf {}
  foreach inst $members {
    if {$inst eq $tail} continue
    lassign [$inst getLocation] x y
    if {[leaf_net $inst] eq $tail_leaf} {
      lappend last_leaf [list $inst $x $y]
    } else {
      dict lappend by_leaf [leaf_net $inst] [list $inst $x $y]
    }
  }
  set arrival [dict create]
  if {$corner ne ""} {
    foreach leaf [dict keys $by_leaf] { dict set arrival $leaf [leaf_arrival $leaf $corner] }
  }
  lassign [[lindex $members 0] getLocation] at_x at_y
  set at_arrival ""
  set ordered {}
  while {[dict size $by_leaf] || [llength $last_leaf]} {
    if {[dict size $by_leaf]} {
      set best ""
      set best_distance 1e18
      set later {}
      dict for {leaf flops} $by_leaf {
        if {$at_arrival ne "" && [dict get $arrival $leaf] > $at_arrival + $tolerance} {
          lappend later $leaf
          continue
        }
        foreach flop $flops {
          set distance [expr {abs([lindex $flop 1] - $at_x) + abs([lindex $flop 2] - $at_y)}]
          if {$distance < $best_distance} { set best_distance $distance; set best $leaf }
        }
      }
      if {$best eq ""} {
        set best [lindex $later 0]
        foreach leaf $later {
          if {[dict get $arrival $leaf] > [dict get $arrival $best]} { set best $leaf }
        }
      }
      if {$corner ne ""} { set at_arrival [dict get $arrival $best] }
      set left [dict get $by_leaf $best]
      dict unset by_leaf $best
    } else {
      set left $last_leaf
      set last_leaf {}
    }
    while {[llength $left]} {
      set nearest 0
      set nearest_distance 1e18
      for {set k 0} {$k < [llength $left]} {incr k} {
        lassign [lindex $left $k] inst x y
        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$distance < $nearest_distance} { set nearest_distance $distance; set nearest $k }
      }
      lassign [lindex $left $nearest] inst at_x at_y
      lappend ordered $inst
      set left [lreplace $left $nearest $nearest]
    }
  }
  lappend ordered $tail
  if {[llength $ordered] != [llength $members]} { error "scan chain $index: [llength $ordered] of [llength $members] flops ordered" }

  # Old scan paths: drop the buffers between flops, then connect afresh
  set removed 0
  foreach inst $members {
    set si [$inst findITerm SI]
    set net [$si getNet]
    $si disconnect
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
      }
      if {$loads || $driver eq ""} break
      set inst_driver [$driver getInst]
      if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst_driver getMaster] getName]] || [$inst_driver isDoNotTouch]} break
      set upstream [[$inst_driver findITerm A] getNet]
      odb::dbInst_destroy $inst_driver
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
    # A kept port buffer ahead of the first flop stays, and the new first flop hangs on it
    if {$inst eq [lindex $members 0]} { set head $net }
  }
  set feed $head
  foreach inst $ordered {
    [$inst findITerm SI] connect $feed
    set feed [[$inst findITerm QN] getNet]
  }

  set hops 0
  for {set k 1} {$k < [llength $ordered]} {incr k} {
    if {[leaf_net [lindex $ordered $k]] ne [leaf_net [lindex $ordered [expr {$k - 1}]]]} { incr hops }
  }
  set length 0
  for {set k 1} {$k < [llength $ordered]} {incr k} {
    lassign [[lindex $ordered $k] getLocation] x1 y1
    lassign [[lindex $ordered [expr {$k - 1}]] getLocation] x0 y0
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts [format "scan chain %d: %d flops, %d hops between leaves, %.0f um from flop to flop, %d buffers removed" \
    $index [llength $ordered] $hops [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}] $removed]
}

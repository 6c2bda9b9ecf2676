# Clock tree steps shared by both levels

# Midway between the early and the late rising arrival at a pin, at one corner
proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  foreach line [split $text \n] {
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Takes the clock pins of the named macros off their nets, so the tree
# builder balances the registers alone; returns {iterm net} pairs.
proc detach_clock_pins {masters pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
  return $detached
}

# Buffered nets of a clock tree below a root net, with their pins as they are
# now and the rising arrival at each net's driver. Clock gates end the walk,
# as their branches run late.
proc tree_nets {root corner} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} continue
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} continue
      set arrival [rise_arrival [get_pins [$inst getName]/Y] $corner]
      if {$arrival eq ""} continue
      set points [lmap other [$next getITerms] { pin_centre $other }]
      lappend found [list $next $points $arrival]
      lappend queue $next
    }
  }
  return $found
}

# Hangs each detached clock pin on a buffer of its own beside it, fed from the
# tree net whose driver switches so that the pin's edge comes about lead ahead
# of the registers' mean arrival. A second pass corrects each choice by the
# buffer and wire delay that the first one measured.
proc hang_on_tree {detached lead corner reach buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set arrival [rise_arrival $pin $corner]
    if {$arrival ne ""} { lappend registers $arrival }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set target [expr {$mean - $lead}]
  puts [format "registers: mean clock arrival %.1f ps at %s, macro pins aimed at %.1f ps" $mean $corner $target]

  # Buffers at the pins, on the side that faces the channel
  set hung {}
  set index 0
  foreach {iterm root} [concat {*}$detached] {
    set inst [$iterm getInst]
    lassign [pin_centre $iterm] x y
    set box [$inst getBBox]
    set gap [expr {round(1.0 * $dbu)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    set name macro_clock_buffer_$index
    set tap [odb::dbInst_create $block $master $name]
    $tap setLocation $x [expr {$y - $y % [$master getHeight]}]
    $tap setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    $iterm connect $net
    lappend hung [list $iterm $root $tap]
    incr index
  }
  detailed_placement

  # Each pin's own buffer delay and the wire to a feeding net are measured
  # after each round and used to choose again.
  set candidates [dict create]
  set own [dict create]
  set per_um 0.3
  foreach round {1 2 3} {
    foreach entry $hung {
      lassign $entry iterm root tap
      if {![dict exists $candidates [$root getName]]} {
        dict set candidates [$root getName] [tree_nets $root $corner]
      }
      lassign [pin_centre [$tap findITerm A]] x y
      set delay [expr {[dict exists $own [$tap getName]] ? [dict get $own [$tap getName]] : 25.0}]
      set best ""
      set best_cost 1e9
      foreach candidate [dict get $candidates [$root getName]] {
        lassign $candidate net points arrival
        set distance 1e9
        foreach point $points {
          lassign $point ox oy
          set distance [expr {min($distance, (abs($ox - $x) + abs($oy - $y)) / double($dbu))}]
        }
        if {$distance > $reach} continue
        set cost [expr {abs($arrival + $per_um * $distance + $delay - $target) + 0.05 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $net $arrival $distance]
        }
      }
      if {$best eq ""} { error "no tree net within $reach um of [[$iterm getInst] getName]" }
      set input [$tap findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect [lindex $best 0]
      dict set chosen [$tap getName] $best
    }
    estimate_parasitics -placement
    set wire 0.0
    set length 0.0
    foreach entry $hung {
      lassign $entry iterm root tap
      lassign [dict get $chosen [$tap getName]] net from distance
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set arrival [rise_arrival [get_pins $name] $corner]
      set at_input [rise_arrival [get_pins [$tap getName]/A] $corner]
      dict set own [$tap getName] [expr {$arrival - $at_input}]
      set wire [expr {$wire + $at_input - $from}]
      set length [expr {$length + $distance}]
      if {$round == 3} {
        puts [format "  %-32s from %-26s %7.1f ps (%+.1f)" $name [$net getName] $arrival [expr {$arrival - $mean}]]
      }
    }
    if {$length > 0} { set per_um [expr {max(0.0, $wire / $length)}] }
  }
}

# The updated kit: wire values, extraction rules and banned cells, from the folder that
# scripts/kit_update.py writes (KIT_UPDATE). Sourced after flow/common/kit.tcl.

set kit_update $::env(KIT_UPDATE)
foreach file {setRC.tcl rcx_patterns.rules banned_cells.txt} {
  if {![file readable $kit_update/$file]} { error "kit update: $kit_update/$file is missing" }
}

proc set_wire_values {} {
  source $::kit_update/setRC.tcl
  use_extraction_rules $::kit_update/rcx_patterns.rules
  set_wire_rc -clock -layer M5
}

proc extract_for_timing {spef {rules ""}} {
  if {$rules eq ""} { set rules $::kit_update/rcx_patterns.rules }
  set tech [ord::get_db_tech]
  foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $via] setResistance $ohms
  }
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_constraints_again
}

# Banned cells
set handle [open $kit_update/banned_cells.txt]
set banned_cells {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend banned_cells [lindex $line 0]
}
close $handle
if {![llength $banned_cells]} { error "kit update: no banned cell listed" }
set_dont_use $banned_cells
set kit_update_cells [lsort -unique [concat $kit_update_cells $banned_cells]]

proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::banned_cells} { lappend found $inst }
  }
  return $found
}

# A banned cell takes the same function in another Vt at the same drive, else the nearest other drive
proc legal_twin {name} {
  if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)_ASAP7_75t_(L|R|SL)$} $name -> stem drive vt]} { return "" }
  set wanted [string map {p .} $drive]
  if {[string index $wanted 0] eq "."} { set wanted 0$wanted }
  set best ""
  set best_cost 1e9
  foreach cell [get_lib_cells ${stem}x*_ASAP7_75t_*] {
    set other [get_name $cell]
    if {$other in $::banned_cells || [string match *_ASAP7_75t_R $other]} continue
    if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)_ASAP7_75t_(L|SL)$} $other -> other_stem other_drive other_vt]} continue
    if {$other_stem ne $stem} continue
    set strength [string map {p .} $other_drive]
    if {[string index $strength 0] eq "."} { set strength 0$strength }
    set cost [expr {abs(log($strength / $wanted)) + ($other_vt eq "L" ? 0.0 : 0.01)}]
    if {$cost < $best_cost} {
      set best $other
      set best_cost $cost
    }
  }
  return $best
}

proc swap_banned_cells {} {
  set swapped 0
  foreach inst [banned_instances] {
    set name [[$inst getMaster] getName]
    set twin [legal_twin $name]
    if {$twin eq ""} { error "kit update: no legal cell of the function of $name ([$inst getName])" }
    replace_cell [sta::db_inst_to_sta $inst] [get_lib_cells $twin]
    puts "kit update: [$inst getName] $name -> $twin"
    incr swapped
  }
  puts "kit update: $swapped banned instances swapped"
  return $swapped
}

# Worst slack per corner on the wires as now annotated
proc report_kit_slack {label file} {
  set handle [open $file a]
  foreach corner $::corners {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      set failing [llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]]
      puts $handle [format "%-22s %-4s %-6s %8s %7d" $label $corner $check $slack $failing]
    }
  }
  close $handle
}

# Setup and slew by other Vt alone, whose cells share every footprint and pin shape. Sizes with equal widths
# still move their pins, which opened and shorted 99 nets on the routed slice.
proc repair_in_place {setup_margin slew_limit} {
  set before [placed_cells]
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
  keep_vt_swaps_only $before
  swap_slow_drivers $slew_limit
  global_connect
}

# The Vt swap may also take a cell of another size that the Liberty gives the same footprint (BUFx5 for
# BUFx4f). Its pins differ, so the signed-off wires would no longer reach them: such a cell goes back.
proc keep_vt_swaps_only {before} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set back 0
  dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set old [lindex $entry 0]
    set now [[$inst getMaster] getName]
    if {$now eq $old || [footprint $now] eq [footprint $old]} continue
    $inst swapMaster [$db findMaster $old]
    puts "kit update: $name $now taken back to $old, whose pins differ"
    incr back
  }
  puts "kit update: $back swaps to other sizes taken back"
}

# Drivers of cell pins over the limit take their SLVT twin where it is not banned. Macro pins keep their
# own limits, which the SRAMs' data inputs meet at over 1 ns.
proc swap_slow_drivers {slew_limit} {
  set block [ord::get_db_block]
  set swapped 0
  foreach name [slow_drivers $slew_limit] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster] || $faster in $::banned_cells} continue
    set target [[ord::get_db] findMaster $faster]
    if {$target eq "NULL"} continue
    $inst swapMaster $target
    puts "kit update: $name $master -> $faster for slew"
    incr swapped
  }
  puts "kit update: $swapped drivers swapped to SLVT for slew"
}

# Misses left for a round that buffers
proc kit_misses {slew_limit} {
  set misses 0
  foreach delay {max min} {
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0] slack]
    puts [format "kit update: worst %s slack %.1f ps" $delay $worst]
    if {$worst < 0} { incr misses }
  }
  set_max_transition $slew_limit [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set slow 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne "" && ![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} { incr slow }
  }
  puts "kit update: $slow cell pins over $slew_limit ps"
  return [expr {$misses + $slow}]
}

# Drivers of cell pins still over the slew limit take a drive at least twice as strong, in LVT. Their
# nets were long already in the signed-off slice, and a buffer would add two nets to route.
proc size_slow_drivers {slew_limit} {
  set_max_transition $slew_limit [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -corner SS }
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)_ASAP7_75t_(L|SL)$} $master -> stem drive]} continue
    set strength [string map {p .} $drive]
    if {[string index $strength 0] eq "."} { set strength 0$strength }
    set best ""
    set best_strength 0
    foreach candidate [get_lib_cells ${stem}x*_ASAP7_75t_L] {
      set other [get_name $candidate]
      if {$other in $::banned_cells} continue
      if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)_ASAP7_75t_L$} $other -> other_stem other_drive]} continue
      if {$other_stem ne $stem} continue
      set other_strength [string map {p .} $other_drive]
      if {[string index $other_strength 0] eq "."} { set other_strength 0$other_strength }
      if {$other_strength < 2 * $strength} continue
      if {$best eq "" || $other_strength < $best_strength} {
        set best $other
        set best_strength $other_strength
      }
    }
    if {$best eq ""} continue
    replace_cell $cell [get_lib_cells $best]
    puts "kit update: $name $master -> $best for slew"
    incr sized
  }
  puts "kit update: $sized drivers sized for slew"
}

# Cell pins over the slew limit whose driver can grow in place: a stronger drive of the same function and
# Vt, over free filler sites, with its pins where the old ones stood (mirrored cells move left by the extra
# width). The wires stay as they are, so extraction is the check: a size that leaves a fault is taken back.
proc slow_drivers {slew_limit} {
  set_max_transition $slew_limit [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -corner SS }
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

proc pin_boxes {master pin} {
  set boxes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

# Inputs drawn alike, and the output's bars, where the old wires land, inside the new output
proc pins_in_place {old new} {
  foreach mterm [$old getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$new findMTerm $pin] eq "NULL"} { return 0 }
    if {[$mterm getIoType] eq "INPUT"} {
      if {[pin_boxes $old $pin] ne [pin_boxes $new $pin]} { return 0 }
      continue
    }
    set covers [pin_boxes $new $pin]
    foreach box [pin_boxes $old $pin] {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 <= $y1 - $y0} continue
      set inside 0
      foreach cover $covers {
        lassign $cover cx0 cy0 cx1 cy1
        if {$cx0 <= $x0 && $cy0 <= $y0 && $cx1 >= $x1 && $cy1 >= $y1} { set inside 1 }
      }
      if {!$inside} { return 0 }
    }
  }
  return 1
}

proc grow_in_place {slew_limit spef} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set grown 0
  foreach name [slow_drivers $slew_limit] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)_ASAP7_75t_(L|SL)$} [$master getName] -> stem drive vt]} continue
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set width [$master getWidth]
    set candidates {}
    foreach cell [lsort -unique [lmap cell [get_lib_cells ${stem}x*_ASAP7_75t_$vt] { get_name $cell }]] {
      set other [$db findMaster $cell]
      if {$cell in $::banned_cells || $other eq "NULL" || [$other getWidth] <= $width} continue
      if {[pins_in_place $master $other]} { lappend candidates [list [$other getWidth] $other] }
    }
    set kept ""
    foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
      set other [lindex $candidate 1]
      set new_x [expr {$orient in {R0 MX} ? $x : $x - ([$other getWidth] - $width)}]
      set fillers {}
      set free 1
      foreach neighbour [$block getInsts] {
        if {$neighbour eq $inst} continue
        lassign [$neighbour getLocation] nx ny
        if {$ny != $y} continue
        if {$nx >= $new_x + [$other getWidth] || $nx + [[$neighbour getMaster] getWidth] <= $new_x} continue
        if {[[$neighbour getMaster] getType] ne "CORE_SPACER"} { set free 0; break }
        lappend fillers $neighbour
      }
      if {!$free} continue
      set removed [lmap filler $fillers {
        list [[$filler getMaster] getName] [$filler getName] [$filler getLocation] [$filler getOrient]
      }]
      foreach filler $fillers { odb::dbInst_destroy $filler }
      $inst swapMaster $other
      $inst setLocation $new_x $y
      if {![catch {extract_for_timing $spef} message]} {
        set kept [$other getName]
        break
      }
      $inst swapMaster $master
      $inst setLocation $x $y
      foreach filler $removed {
        lassign $filler filler_master filler_name location filler_orient
        set new [odb::dbInst_create $block [$db findMaster $filler_master] $filler_name]
        $new setOrient $filler_orient
        $new setLocation {*}$location
        $new setPlacementStatus PLACED
      }
      global_connect
      puts "kit update: $name as [$other getName] leaves a fault ($message), taken back"
    }
    if {$kept eq ""} {
      puts "kit update: $name [$master getName] can't grow in place"
      continue
    }
    puts "kit update: $name [$master getName] -> $kept in place"
    incr grown
  }
  extract_for_timing $spef
  puts "kit update: $grown drivers grown in place"
  return $grown
}

# Setup repair where setup fails, sizing first
proc repair_setup_misses {margin} {
  set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  if {$worst >= 0} return
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_last_gasp
  set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  if {$worst < 0} { repair_timing -setup -setup_margin $margin -skip_last_gasp }
}

# Hold is repaired only where it fails: the repair otherwise pads endpoints that meet hold narrowly, which
# put 112 buffers and 174 rerouted nets into a slice that met hold by 9 ps
proc repair_hold_misses {margin} {
  set worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  if {$worst >= $margin} {
    puts [format "hold met by %.1f ps: no hold repair" $worst]
    return
  }
  repair_timing -hold -hold_margin $margin
}

# Guides of every net, to show that the incremental global route gives new ones only to the ECO's nets
proc guide_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    dict set signatures [$net getName] [lsort [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
  }
  return $signatures
}

# Every guide of the given nets, as they can be made again: layer, via layer, box and congestion
proc guide_records {names} {
  set block [ord::get_db_block]
  set records {}
  foreach name $names {
    set net [$block findNet $name]
    dict set records $name [lmap guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]
    }]
  }
  return $records
}

# Nets outside the ECO that the incremental global route gave new guides to make room round the ECO's
# congestion get their old guides back; they keep their wires, and the detailed route follows the old guides
# wherever it rips one up
proc restore_guides {records names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach name $names {
    set net [$block findNet $name]
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach record [dict get $records $name] {
      lassign $record layer via x1 y1 x2 y2 congested
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      odb::dbGuide_create $net [$tech findLayer $layer] [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] \
        $box $congested
    }
  }
}

# Wire length of a net and its pins' direct length (half the perimeter of their box), in um
proc net_wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc net_direct_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / \
    double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Nets with a cell pin over the slew limit at SS whose wire runs longer than ratio times their direct
# length plus reach (um): a short route can mend them, where a stronger driver on the same wire may not
proc detoured_slow_nets {slew_limit ratio reach} {
  set_max_transition $slew_limit [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -corner SS }
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set wire [net_wire_um $net]
    set direct [net_direct_um $net]
    if {$wire <= $ratio * $direct + $reach} continue
    if {![dict exists $nets [$net getName]]} {
      puts [format "kit update: %s runs %.1f um for a direct %.1f um, at %s" [$net getName] $wire $direct $name]
    }
    dict set nets [$net getName] 1
  }
  return [dict keys $nets]
}

# The ECO's route. The repairs run inside an incremental global route, with unchanged cells locked while
# new and resized ones are legalized. Only the ECO's nets lose their wires and get new guides: nets of new,
# resized or moved cells, and the nets named in reroute. Where the incremental global route makes room round
# the ECO's congestion by giving other nets new guides, those get their old ones back: on the slice of
# release 1.5, 43 hold buffers moved the guides of 103 other nets. The detailed route loads every other wire
# and may shift some to make way; those are listed by name as the router's, with their lengths, in the
# report, and scripts/route_diff.py compares the written DEF with the signed-off one.
proc kit_round {repairs reroute fill_cells layers report} {
  set block [ord::get_db_block]
  set before [placed_cells]
  set guides_before [guide_signatures]
  set records_before [guide_records [dict keys $guides_before]]
  set lengths_before {}
  foreach net [$block getNets] {
    dict set lengths_before [$net getName] [net_wire_um $net]
  }
  remove_fillers
  global_route -start_incremental -allow_congestion
  foreach command $repairs {
    uplevel #0 $command
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # The ECO's nets, each with its reason
  set eco_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      set reason new
    } else {
      lassign [dict get $before $name] master location orient
      if {$master ne [[$inst getMaster] getName]} {
        set reason resized
      } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        set reason moved
      } else {
        continue
      }
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![dict exists $eco_nets [$net getName]]} { dict set eco_nets [$net getName] "$reason $name" }
    }
  }
  foreach name $reroute {
    if {![dict exists $eco_nets $name]} { dict set eco_nets $name "detour" }
  }
  dict for {name reason} $eco_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "kit route: [dict size $eco_nets] nets of the ECO to route again"
  global_route -end_incremental

  # Guides: only the ECO's nets may have new ones
  set guides_after [guide_signatures]
  set stray {}
  dict for {name signature} $guides_after {
    if {[dict exists $eco_nets $name]} continue
    if {![dict exists $guides_before $name] || [dict get $guides_before $name] ne $signature} { lappend stray $name }
  }
  puts "kit route: [llength $stray] nets outside the ECO got new guides"
  if {[llength $stray]} {
    restore_guides $records_before $stray
    set guides_restored [guide_signatures]
    set left {}
    foreach name $stray {
      if {[dict get $guides_restored $name] ne [dict get $guides_before $name]} { lappend left $name }
    }
    if {[llength $left]} { error "kit route: [llength $left] nets outside the ECO kept new guides: [lrange $left 0 9]" }
    puts "kit route: their old guides restored"
  }

  filler_placement $fill_cells
  global_connect
  check_placement
  for {set pass 1} {$pass <= 3} {incr pass} {
    detailed_route -output_drc $::reports/kit_drc.rpt -bottom_routing_layer [lindex $layers 0] \
      -top_routing_layer [lindex $layers 1] -verbose 1
    set markers [mend_route $::reports/kit_drc.rpt]
    puts "kit route pass $pass: $markers markers"
    if {!$markers} break
  }
  if {$markers} { error "kit route: $markers markers left" }

  # Nets whose wire length changed: the ECO's, and those the router moved to make way
  set handle [open $report w]
  puts $handle "# Nets routed again by the kit-update ECO: net, whose (eco or router), reason, um before, um after"
  set moved 0
  foreach net [$block getNets] {
    set name [$net getName]
    set after [net_wire_um $net]
    if {[dict exists $eco_nets $name]} {
      set length [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0.0}]
      puts $handle [format "%s eco {%s} %.3f %.3f" $name [dict get $eco_nets $name] $length $after]
      continue
    }
    if {![dict exists $lengths_before $name]} continue
    set length [dict get $lengths_before $name]
    if {abs($after - $length) < 0.0005} continue
    puts $handle [format "%s router {made way} %.3f %.3f" $name $length $after]
    incr moved
  }
  close $handle
  puts "kit route: [dict size $eco_nets] nets of the ECO and $moved nets moved by the router changed length"
}

# Metal-only ECO: a netlist change built from the spare cells, and a route of its nets alone

set metal_eco_work $::env(METAL_ECO_WORK)
file mkdir $metal_eco_work

# Router steps, which the hooks file replaces
proc metal_eco_route {bottom top drc_report} {
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

proc wiring_faults {} {
  error "metal ECO: no wiring check; METAL_ECO_HOOKS names none"
}

if {[info exists ::env(METAL_ECO_HOOKS)] && $::env(METAL_ECO_HOOKS) ne ""} {
  source $::env(METAL_ECO_HOOKS)
}

proc metal_eco_um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc net_wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [metal_eco_um [$wire getLength]]
}

# Files shared between sessions
proc write_lines {name lines} {
  set handle [open $::metal_eco_work/$name w]
  foreach line $lines { puts $handle $line }
  close $handle
}

proc read_lines {name} {
  set path $::metal_eco_work/$name
  if {![file readable $path]} { error "metal ECO: $path is missing" }
  set handle [open $path]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend lines $line }
  }
  close $handle
  return $lines
}

# Spares shut in at an earlier route
proc shut_in_spares {} {
  set spares {}
  if {[file exists $::metal_eco_work/shut_in.tcl]} {
    foreach line [read_lines shut_in.tcl] { dict set spares [lindex $line 0] [lindex $line 1] }
  }
  return $spares
}

# The change is a file of keys and values, in which lines that start with # are comments. gates lists each
# new gate as {name N kind K inputs {PIN NET ...} output NET drives {{INST PIN} ...}}, registers each register
# taken from a spare as {name N replaces INST d NET take_name 0|1}, and replaced the cells whose function the
# gates take over. A net that only the change names is created, and a gate may drive the net of a replaced
# cell.
proc read_metal_eco_change {path} {
  if {![file readable $path]} { error "metal ECO: no change file $path" }
  set handle [open $path]
  set kept {}
  foreach line [split [read $handle] \n] {
    if {[string index [string trim $line] 0] ne "#"} { lappend kept $line }
  }
  close $handle
  set change [join $kept \n]
  if {[catch {dict size $change}]} { error "metal ECO: $path is not a list of keys and values" }
  foreach key [dict keys $change] {
    if {$key ni {gates registers replaced}} { error "metal ECO: $path: unknown key $key" }
  }
  foreach key {gates registers replaced} {
    if {![dict exists $change $key]} { dict set change $key {} }
  }
  foreach gate [dict get $change gates] {
    if {[catch {dict keys $gate} keys] || [lsort $keys] ne {drives inputs kind name output}} {
      error "metal ECO: $path: a gate needs name, kind, inputs, output and drives: $gate"
    }
  }
  foreach register [dict get $change registers] {
    if {[catch {dict keys $register} keys] || [lsort $keys] ne {d name replaces take_name}} {
      error "metal ECO: $path: a register needs name, replaces, d and take_name: $register"
    }
  }
  return $change
}

# Positions in database units
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [list $x $y] }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_driver_xy {net} {
  set driver [net_driver $net]
  if {$driver ne ""} { return [iterm_xy $driver] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

proc centroid {points} {
  if {![llength $points]} { return "" }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

proc manhattan {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Spare clusters of the level
proc spare_clusters {} {
  set block [ord::get_db_block]
  set clusters {}
  for {set index 0} {$index < [llength $::spare_sites]} {incr index} {
    set cluster [format "%sc%02d" $::spare_prefix $index]
    set lo [$block findNet ${cluster}_lo]
    if {$lo eq "NULL"} { error "metal ECO: no tie net ${cluster}_lo" }
    set points {}
    set kinds {}
    foreach {master count kind} $::spare_mix {
      for {set k 0} {$k < $count} {incr k} {
        set inst [$block findInst ${cluster}_$kind$k]
        if {$inst eq "NULL"} { error "metal ECO: no spare ${cluster}_$kind$k" }
        dict lappend kinds $kind $inst
        lappend points [inst_xy $inst]
      }
    }
    dict set clusters $cluster [dict create centre [centroid $points] lo $lo kinds $kinds]
  }
  return $clusters
}

proc clusters_by_distance {clusters point} {
  set ranked {}
  dict for {cluster entry} $clusters {
    lappend ranked [list [manhattan [dict get $entry centre] $point] $cluster]
  }
  return [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
}

# A gate is free while its inputs sit on the tie net and its output is open, a register while its D does
proc spare_is_free {inst lo} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[string match SDF* [[$inst getMaster] getName]]} continue
      if {$net ne "NULL"} { return 0 }
    } elseif {[$iterm isInputSignal]} {
      if {[string match SDF* [[$inst getMaster] getName]] && $pin ne "D"} continue
      if {$net ne $lo} { return 0 }
    }
  }
  return 1
}

# Clock port of a CLK pin, through buffers only
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list "" "an open clock pin"] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] ""] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return [list "" "no driver on [$net getName]"] }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} { return [list "" "$master [[$driver getInst] getName]"] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list "" "a clock path deeper than 64 buffers"]
}

# Loads on the scan path only
proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach load [$net getITerms] {
      if {$load ne $output && ![scan_load $load]} { return 0 }
    }
  }
  return 1
}

# Touched nets
proc touch_net {net reason} {
  global metal_eco_touched
  set name [$net getName]
  if {![dict exists $metal_eco_touched $name]} {
    dict set metal_eco_touched $name [list $reason [net_wire_length $net]]
  }
}

# Spares, ties and tie nets are dont_touch, which refuses any connection, so each is lifted for the one edit
# and set again
proc move_pin {iterm net reason} {
  set kept {}
  set old [$iterm getNet]
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {$old ne "NULL"} {
    touch_net $old $reason
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    touch_net $net $reason
  }
  foreach object $kept { $object setDoNotTouch 1 }
}

proc change_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc find_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "metal ECO: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal ECO: $inst_name has no pin $pin" }
  return $iterm
}

# The change mapped onto spares and made
proc apply_metal_eco {change} {
  global metal_eco_touched metal_eco_used metal_eco_problems
  set metal_eco_touched {}
  set metal_eco_used {}
  set metal_eco_problems {}
  set block [ord::get_db_block]
  set clusters [spare_clusters]
  set shut_in [shut_in_spares]
  set masters {}
  foreach {master count kind} $::spare_mix { dict set masters $kind $master }

  # Names in the change
  set made {}
  foreach gate [dict get $change gates] {
    dict set made [dict get $gate output] [dict get $gate name]
  }
  foreach gate [dict get $change gates] {
    set name [dict get $gate name]
    if {![dict exists $masters [dict get $gate kind]] || [dict get $gate kind] eq "reg"} {
      error "metal ECO: gate $name: no spare gate of kind [dict get $gate kind]"
    }
    foreach {pin net} [dict get $gate inputs] {
      if {[$block findNet $net] eq "NULL" && ![dict exists $made $net]} {
        error "metal ECO: gate $name: input net $net is neither in the design nor made by the change"
      }
    }
  }
  foreach register [dict get $change registers] {
    set net [dict get $register d]
    if {[$block findNet $net] eq "NULL" && ![dict exists $made $net]} {
      error "metal ECO: register [dict get $register name]: D net $net is neither in the design nor made by the change"
    }
  }
  set replaced {}
  foreach name [dict get $change replaced] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal ECO: no instance $name to replace" }
    if {[string match $::spare_prefix* $name]} { error "metal ECO: $name is a spare" }
    dict set replaced $name $inst
  }

  # Gates to the nearest free spares
  set spare_of {}
  foreach gate [dict get $change gates] {
    set name [dict get $gate name]
    set kind [dict get $gate kind]
    set points {}
    foreach {pin net_name} [dict get $gate inputs] {
      if {[dict exists $spare_of $net_name]} {
        lappend points [iterm_xy [[dict get $spare_of $net_name] findITerm Y]]
        continue
      }
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [set point [net_driver_xy $net]] ne ""} { lappend points $point }
    }
    foreach pin [dict get $gate drives] {
      lappend points [iterm_xy [find_pin {*}$pin]]
    }
    set output [$block findNet [dict get $gate output]]
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $replaced [[$iterm getInst] getName]]} { lappend points [iterm_xy $iterm] }
      }
    }
    set point [centroid $points]
    if {$point eq ""} { error "metal ECO: gate $name has no pin in the design to be placed by" }
    set found ""
    foreach cluster [clusters_by_distance $clusters $point] {
      set lo [dict get $clusters $cluster lo]
      foreach inst [dict get $clusters $cluster kinds $kind] {
        if {[dict exists $metal_eco_used [$inst getName]] || [dict exists $shut_in [$inst getName]]} continue
        if {![spare_is_free $inst $lo]} continue
        set found $inst
        break
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      lappend metal_eco_problems "gate $name: no free $kind spare left"
      continue
    }
    dict set spare_of [dict get $gate output] $found
    dict set metal_eco_used [$found getName] [list gate $name $kind $cluster \
      [format %.1f [metal_eco_um [manhattan $point [inst_xy $found]]]]]
  }

  # Registers to spares on the same clock
  set register_spare {}
  foreach register [dict get $change registers] {
    set name [dict get $register name]
    set old [$block findInst [dict get $register replaces]]
    if {$old eq "NULL"} { error "metal ECO: register $name: no instance [dict get $register replaces]" }
    if {![string match SDF* [[$old getMaster] getName]]} { error "metal ECO: register $name: [$old getName] is no scan register" }
    lassign [clock_port_of [$old findITerm CLK]] port blocker
    if {$port eq ""} {
      lappend metal_eco_problems "register $name: [$old getName] is clocked through $blocker, which no spare register shares"
      continue
    }
    set points {}
    set d_name [dict get $register d]
    if {[dict exists $spare_of $d_name]} {
      lappend points [iterm_xy [[dict get $spare_of $d_name] findITerm Y]]
    } elseif {[$block findNet $d_name] ne "NULL" && [set point [net_driver_xy [$block findNet $d_name]]] ne ""} {
      lappend points $point
    }
    foreach iterm [[[$old findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![scan_load $iterm]} { lappend points [iterm_xy $iterm] }
    }
    set point [centroid $points]
    set found ""
    set refused {}
    foreach cluster [clusters_by_distance $clusters $point] {
      set lo [dict get $clusters $cluster lo]
      foreach inst [dict get $clusters $cluster kinds reg] {
        if {[dict exists $metal_eco_used [$inst getName]] || [dict exists $shut_in [$inst getName]]} continue
        if {![spare_is_free $inst $lo]} continue
        lassign [clock_port_of [$inst findITerm CLK]] spare_port spare_blocker
        if {$spare_port ne $port} {
          lappend refused "[$inst getName] ([expr {$spare_port eq "" ? $spare_blocker : $spare_port}])"
          continue
        }
        set found $inst
        break
      }
      if {$found ne ""} break
    }
    if {[llength $refused]} {
      puts "metal ECO: register $name: spare registers off the $port tree passed over: [join $refused {, }]"
    }
    if {$found eq ""} {
      lappend metal_eco_problems "register $name: no free spare register on the $port tree"
      continue
    }
    dict set register_spare $name $found
    dict set metal_eco_used [$found getName] [list register $name reg $cluster \
      [format %.1f [metal_eco_um [manhattan $point [inst_xy $found]]]]]
  }
  if {[llength $metal_eco_problems]} { return }

  # Replaced cells, tied and left open
  set ties {}
  dict for {name inst} $replaced {
    set cluster [lindex [clusters_by_distance $clusters [inst_xy $inst]] 0]
    set lo [dict get $clusters $cluster lo]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        move_pin $iterm NULL "replaced $name"
      } elseif {[$iterm isInputSignal]} {
        move_pin $iterm $lo "replaced $name"
      }
    }
    $inst setDoNotTouch 1
    lappend ties [list $name [[$inst getMaster] getName] $cluster]
  }

  # Gates
  foreach gate [dict get $change gates] {
    set name [dict get $gate name]
    set spare [dict get $spare_of [dict get $gate output]]
    set inputs {}
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] }
    }
    if {[lsort [dict keys [dict get $gate inputs]]] ne [lsort $inputs]} {
      error "metal ECO: gate $name: [[$spare getMaster] getName] has the inputs $inputs"
    }
    foreach {pin net_name} [dict get $gate inputs] {
      move_pin [$spare findITerm $pin] [change_net $net_name] "gate $name"
    }
    set output [change_net [dict get $gate output]]
    if {[net_driver_xy $output] ne ""} {
      error "metal ECO: gate $name: net [$output getName] has a driver that the change does not replace"
    }
    move_pin [$spare findITerm Y] $output "gate $name"
    foreach pin [dict get $gate drives] {
      move_pin [find_pin {*}$pin] $output "gate $name"
    }
  }

  # The old register keeps its clock and scan pins and samples a tie, so that the tree and the chains stay as
  # they are, and the spare takes its functional loads
  foreach register [dict get $change registers] {
    set name [dict get $register name]
    set old [$block findInst [dict get $register replaces]]
    set spare [dict get $register_spare $name]
    set old_q [[$old findITerm QN] getNet]
    set spare_q [[$spare findITerm QN] getNet]
    if {$spare_q eq "NULL"} { error "metal ECO: register $name: [$spare getName] has an open QN" }
    foreach bterm [$old_q getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        error "metal ECO: register $name: [$old getName] drives the port [$bterm getName]"
      }
    }
    move_pin [$spare findITerm D] [change_net [dict get $register d]] "register $name"
    foreach iterm [$old_q getITerms] {
      if {[$iterm getInst] eq $old || ![$iterm isInputSignal] || [scan_load $iterm]} continue
      move_pin $iterm $spare_q "register $name"
    }
    set cluster [lindex [clusters_by_distance $clusters [inst_xy $old]] 0]
    move_pin [$old findITerm D] [dict get $clusters $cluster lo] "register $name"
    lappend ties [list [$old getName] [[$old getMaster] getName] $cluster]
    if {[dict get $register take_name]} {
      set old_name [$old getName]
      set spare_name [$spare getName]
      $old rename ${old_name}_replaced
      $spare rename $old_name
      $old rename $spare_name
      dict set metal_eco_used $old_name [dict get $metal_eco_used $spare_name]
      dict unset metal_eco_used $spare_name
      puts "metal ECO: register $name: $spare_name takes the name $old_name"
    }
  }

  # Drivers of touched nets
  dict for {name entry} $metal_eco_touched {
    set net [$block findNet $name]
    set drivers [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]]
    incr drivers [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set bterm } else continue }]]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} {
      if {[$net getWire] ne "NULL"} { lappend metal_eco_problems "net $name: left without pins, its wire goes" }
      odb::dbNet_destroy $net
      dict unset metal_eco_touched $name
      continue
    }
    if {$drivers != 1} { error "metal ECO: net $name has $drivers drivers after the change" }
    if {$pins == 1} { lappend metal_eco_problems "net $name: left with its driver alone" }
  }

  foreach name [dict keys $metal_eco_used] {
    [$block findInst $name] setDoNotTouch 1
  }
  return $ties
}

# Every net but the touched ones becomes special, with its wires as special wires, so that the router routes
# the touched nets alone and can move no other wire
proc hold_nets {touched} {
  set block [ord::get_db_block]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set box [$via getBBox]
          odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  return $held
}

# Signature of the special wires
proc special_signature {} {
  set count 0
  set sum 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        incr count
        set sum [expr {($sum + [$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]) % 1000000007}]
      }
    }
  }
  return "$count $sum"
}

# The scratch route reaches the change's database as decoded wire paths, because a DEF read into a loaded
# design brings no wires
proc dump_wires {names} {
  set block [ord::get_db_block]
  set decoder [odb::dbWireDecoder]
  set lines {}
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    set steps {}
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch -- $op \
          $odb::dbWireDecoder_PATH {
            lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
          } $odb::dbWireDecoder_JUNCTION {
            lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
          } $odb::dbWireDecoder_SHORT {
            lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
          } $odb::dbWireDecoder_VWIRE {
            lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
          } $odb::dbWireDecoder_POINT {
            lappend steps [list point $id {*}[$decoder getPoint]]
          } $odb::dbWireDecoder_POINT_EXT {
            lappend steps [list point_ext $id {*}[$decoder getPoint_ext]]
          } $odb::dbWireDecoder_VIA {
            lappend steps [list via $id [[$decoder getVia] getName]]
          } $odb::dbWireDecoder_TECH_VIA {
            lappend steps [list tech_via $id [[$decoder getTechVia] getName]]
          } $odb::dbWireDecoder_RECT {
            lappend steps [list rect {*}[$decoder getRect]]
          } $odb::dbWireDecoder_ITERM {
            set iterm [$decoder getITerm]
            lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
          } $odb::dbWireDecoder_BTERM {
            lappend steps [list bterm [[$decoder getBTerm] getName]]
          } $odb::dbWireDecoder_RULE {
            lappend steps [list rule [[$decoder getRule] getName]]
          } default {
            error "metal ECO: net $name: unknown wire step $op"
          }
      }
    }
    lappend lines [list $name $steps]
  }
  return $lines
}

proc load_wires {lines} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  foreach line $lines {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal ECO: routed net $name is not in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![llength $steps]} continue
    $encoder begin [odb::dbWire_create $net]
    set junctions {}
    foreach step $steps {
      set values [lassign $step kind]
      switch -- $kind {
        path {
          lassign $values layer type
          $encoder newPath [$tech findLayer $layer] $type
        }
        junction {
          lassign $values junction type
          $encoder newPath [dict get $junctions $junction] $type
        }
        short {
          lassign $values junction layer type
          $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
        }
        vwire {
          lassign $values junction layer type
          $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
        }
        point {
          lassign $values id x y
          dict set junctions $id [$encoder addPoint $x $y]
        }
        point_ext {
          lassign $values id x y extension
          dict set junctions $id [$encoder addPoint $x $y $extension]
        }
        via {
          lassign $values id via
          dict set junctions $id [$encoder addVia [$block findVia $via]]
        }
        tech_via {
          lassign $values id via
          dict set junctions $id [$encoder addTechVia [$tech findVia $via]]
        }
        rect { $encoder addRect {*}$values }
        iterm { $encoder addITerm [find_pin {*}$values] }
        bterm { $encoder addBTerm [$block findBTerm [lindex $values 0]] }
        rule { $encoder setRule [$block findNonDefaultRule [lindex $values 0]] }
        default { error "metal ECO: net $name: unknown wire step $kind" }
      }
    }
    $encoder end
  }
}

# Problems of all sessions
proc add_problems {problems} {
  set handle [open $::metal_eco_work/problems.tcl a]
  foreach problem $problems { puts $handle [list $problem] }
  close $handle
}

proc read_problems {} {
  if {![file exists $::metal_eco_work/problems.tcl]} { return {} }
  return [lmap line [read_lines problems.tcl] { lindex $line 0 }]
}

# Stage report
proc write_metal_eco_report {path lengths timing} {
  set lines {}
  lappend lines "Metal-only ECO of [[ord::get_db_block] getName]"
  lappend lines "start: $::env(METAL_ECO_START)"
  lappend lines "change: $::env(METAL_ECO_CHANGE)"
  lappend lines ""

  lappend lines "Spares used"
  lappend lines [format "%-28s %-9s %-10s %-6s %-12s %s" spare role name kind cluster distance_um]
  foreach line [read_lines spares.tcl] {
    lassign $line spare role name kind cluster distance
    lappend lines [format "%-28s %-9s %-10s %-6s %-12s %s" $spare $role $name $kind $cluster $distance]
  }
  lappend lines ""

  set shut_in [shut_in_spares]
  if {[dict size $shut_in]} {
    lappend lines "Spares passed over, a pin shut in by held wires: [join [lmap {spare pin} $shut_in { set _ $spare/$pin }] {, }]"
    lappend lines ""
  }

  lappend lines "Cells replaced, inputs tied low, outputs open"
  lappend lines [format "%-44s %-24s %s" cell master tie]
  foreach line [read_lines ties.tcl] {
    lassign $line name master cluster
    lappend lines [format "%-44s %-24s %s" $name $master ${cluster}_lo]
  }
  lappend lines ""

  set touched [read_lines touched.tcl]
  lappend lines "Nets routed again: [llength $touched]"
  lappend lines [format "%-40s %10s %10s  %s" net before_um after_um reason]
  set longest 0.0
  set longest_net ""
  foreach line $touched {
    lassign $line name reason before
    set after [expr {[dict exists $lengths $name] ? [format %.3f [dict get $lengths $name]] : "-"}]
    if {$after ne "-" && $after > $longest} {
      set longest $after
      set longest_net $name
    }
    lappend lines [format "%-40s %10.3f %10s  %s" $name $before $after $reason]
  }
  if {[dict size $lengths]} {
    lappend lines "longest new wire: $longest um ($longest_net)"
  }
  lappend lines ""

  if {[file exists $::metal_eco_work/route.tcl]} {
    set route [join [read_lines route.tcl]]
    lappend lines "Route: [dict get $route held] nets held as special wires, [dict get $route markers] markers left,\
      held wires [dict get $route held_wires] after the route"
    lappend lines ""
  }

  if {[llength $timing]} {
    lappend lines "Timing through the change on the flow's extraction (ps)"
    lappend lines [format "%-28s %12s %12s" spare setup_SS hold_FF]
    foreach row $timing { lappend lines [format "%-28s %12s %12s" {*}$row] }
    lappend lines ""
  }

  set problems [read_problems]
  lappend lines "Not done: [expr {[llength $problems] ? [llength $problems] : {nothing}}]"
  foreach problem $problems { lappend lines "  $problem" }

  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# Timing through each spare used
proc spare_timing {} {
  set rows {}
  foreach line [read_lines spares.tcl] {
    lassign $line spare role
    set pattern [string map {[ \\[ ] \\]} $spare]
    if {$role eq "register"} {
      set ends [list -to [get_pins $pattern/D] -from [get_cells $pattern]]
    } else {
      set ends [list -through [get_pins $pattern/Y]]
    }
    set row [list $spare]
    foreach {delay corner} {max SS min FF} {
      set worst ""
      foreach {option object} $ends {
        set path [lindex [find_timing_paths $option $object -path_delay $delay -corner $corner -sort_by_slack] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      lappend row [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    }
    lappend rows $row
  }
  return $rows
}

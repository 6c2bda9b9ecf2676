# Probe of an ECO round's routing, for diagnosis: snap_sigs records every net's guides and its wire (length
# and shape count); compare LABEL prints how many nets' guides and wires differ from the record, and the first
# 40 names of each. Sourced into a copy of an ECO stage, around its round (run record ECO closure).

proc guide_sig {net} { lsort [lmap g [$net getGuides] { set b [$g getBox]; list [[$g getLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax] }] }
proc wire_sig {net} { set w [$net getWire]; if {$w eq "NULL"} { return none }; return [list [$w getLength] [$w count]] }
proc snap_sigs {} {
  set ::g0 {}; set ::w0 {}
  foreach net [[ord::get_db_block] getNets] { dict set ::g0 [$net getName] [guide_sig $net]; dict set ::w0 [$net getName] [wire_sig $net] }
}
proc compare {label} {
  set gc 0; set wc 0; set gl {}; set wl {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $::g0 $name]} { lappend gl +$name; incr gc; continue }
    if {[guide_sig $net] ne [dict get $::g0 $name]} { incr gc; lappend gl $name }
    if {[wire_sig $net] ne [dict get $::w0 $name]} { incr wc; lappend wl $name }
  }
  puts "EXP $label: guides changed $gc, wires changed $wc"
  puts "EXP $label guides: [lrange $gl 0 40]"
  puts "EXP $label wires: [lrange $wl 0 40]"
}

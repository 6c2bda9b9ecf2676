# shaper_slice metal-only ECO: the touched nets routed in a scratch session, with every other net held

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/metal_eco.tcl

# The scratch session reads the change's DEF, because held nets become special here and the change's
# database must keep them as they are
read_def $::env(PNR_IN)
set block [ord::get_db_block]
set touched {}
foreach line [read_lines touched.tcl] { dict set touched [lindex $line 0] 1 }
set cells [llength [$block getInsts]]
set held [hold_nets $touched]
set held_shapes [special_signature]
puts "metal ECO: $held nets held, [dict size $touched] to route"

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
global_route

# A spare whose pin the held wires shut in is noted in shut_in.tcl, and the next run of the change takes
# another
set failed [catch {
  with_output_to_variable route_log {
    metal_eco_route [lindex $routing_layers 0] [lindex $routing_layers 1] $reports/metal_eco_drc.rpt
  }
} message]
puts $route_log
if {$failed} {
  set shut {}
  foreach {match inst pin} [regexp -all -inline {No access point for ([^/\s]+)/(\S+)} $route_log] {
    if {[string match $spare_prefix* $inst]} { lappend shut [list $inst $pin] }
  }
  if {![llength $shut]} { error $message }
  set handle [open $metal_eco_work/shut_in.tcl a]
  foreach entry $shut { puts $handle $entry }
  close $handle
  error "metal ECO: [llength $shut] spare pins shut in by held wires: [join $shut {, }]"
}
set markers [mend_route $reports/metal_eco_drc.rpt]

set problems {}
set held_wires unchanged
if {[special_signature] ne $held_shapes} {
  set held_wires changed
  lappend problems "the route changed the wires of held nets"
}
if {[llength [$block getInsts]] != $cells} {
  lappend problems "the route changed the cell count from $cells to [llength [$block getInsts]]"
}
if {$markers} { lappend problems "$markers route markers left, listed in metal_eco_drc.rpt" }
add_problems $problems

write_lines wires.tcl [dump_wires [dict keys $touched]]
write_lines route.tcl [list [list held $held markers $markers held_wires $held_wires]]

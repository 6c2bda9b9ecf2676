# shaper_top metal-only ECO: the scratch route's wires spliced into the change's database, the final
# database, DEF and netlist, and the stage's report

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/eco_steps.tcl
source flow/common/kit_update.tcl
source flow/common/metal_eco.tcl
read_stage 1

load_wires [read_lines wires.tcl]

# Unrouted nets and opens
set block [ord::get_db_block]
set problems {}
set lengths {}
set routed {}
foreach line [read_lines touched.tcl] {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend problems "net $name: unrouted"
    continue
  }
  dict set lengths $name [net_wire_length $net]
  lappend routed [format "%s eco {%s} %.3f %.3f" $name [lindex $line 1] [lindex $line 2] [dict get $lengths $name]]
}
set faults [wiring_faults]
if {$faults} { lappend problems "$faults wiring faults in the final database" }
add_problems $problems

set handle [open $reports/metal_eco_nets.rpt w]
puts $handle "# Nets routed again by the metal-only ECO: net, eco, reason, um before, um after"
puts $handle [join $routed \n]
close $handle

save_stage
write_verilog $out.v

# Timing on the flow's extraction
file delete $out.spef
extract_for_timing $out.spef
file delete $reports/metal_eco_slack.rpt
report_kit_slack metal_eco $reports/metal_eco_slack.rpt
set timing [spare_timing]

write_metal_eco_report $reports/metal_eco.rpt $lengths $timing
set problems [read_problems]
if {[llength $problems]} { error "metal ECO: [llength $problems] things not done, listed in metal_eco.rpt" }

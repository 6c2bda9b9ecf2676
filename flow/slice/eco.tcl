# shaper_slice repair on extracted wires, then an incremental route

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report_placed.tcl
source flow/common/eco_steps.tcl
source flow/common/route_steps.tcl
read_stage 1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
eco_round $out.spef [list \
  "report_placed eco_extracted" \
  "buffer_far_clock_sinks SS $eco_clock_slew_limit $clock_sink_reach $slew_buffer" \
  "with_scan_enable_free {repair_design_all -slew_margin $slew_margin -cap_margin $slew_margin}" \
  "repair_timing -setup -setup_margin $eco_setup_margin" \
  "repair_hold $eco_hold_margin" \
  "with_scan_enable_free {repair_design_all -slew_margin $slew_margin -cap_margin $slew_margin}" \
  "with_scan_enable_free {buffer_slow_nets SS $slew_buffer $slew_reach $eco_slew_limit}"] $fill_cells \
  [list "recover_power_by_vt SS $power_setup_target $eco_slew_limit"]
estimate_parasitics -global_routing
report_placed eco

detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
  -top_routing_layer [lindex $routing_layers 1] -verbose 1
set left [mend_route $reports/eco_drc.rpt]
puts "markers after the mending pass: $left"

# Nets at markers that the incremental route left are routed again from fresh global routes, once
if {$left} {
  reroute_marked_nets $reports/eco_drc.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
    -top_routing_layer [lindex $routing_layers 1] -verbose 1
  set left [mend_route $reports/eco_drc.rpt]
  puts "markers after routing their nets again: $left"
}

# Markers that still stand sit where the old wires leave the new ones no room: every signal wire is then
# routed again from the global routes, as the route stage did
if {$left} {
  set count [destroy_signal_wires]
  puts "signal wires removed for a full detailed route: $count"
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
    -top_routing_layer [lindex $routing_layers 1] -verbose 1
  set left [mend_route $reports/eco_drc.rpt]
  puts "markers after the full detailed route: $left"
}
save_stage

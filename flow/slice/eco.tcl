# shaper_slice repair on extracted wires, then an incremental route

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report_placed.tcl
source flow/common/eco_steps.tcl
read_stage 1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
eco_round $out.spef [list \
  "report_placed eco_extracted" \
  "buffer_far_clock_sinks SS $eco_clock_slew_limit $clock_sink_reach $slew_buffer" \
  "repair_design -slew_margin $slew_margin -cap_margin $slew_margin" \
  "repair_timing -setup -setup_margin $route_setup_margin" \
  "repair_timing -hold -hold_margin $eco_hold_margin" \
  "repair_design -slew_margin $slew_margin -cap_margin $slew_margin" \
  "buffer_slow_nets SS $slew_buffer $slew_reach $eco_slew_limit"] $fill_cells
estimate_parasitics -global_routing
report_placed eco

detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
  -top_routing_layer [lindex $routing_layers 1] -verbose 1
set left [mend_route $reports/eco_drc.rpt]
puts "markers after the mending pass: $left"
save_stage

# shaper_top detailed route

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/report_stage.tcl
source flow/common/route_steps.tcl
read_stage 1

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
detailed_route -bottom_routing_layer [lindex $detail_layers 0] -top_routing_layer [lindex $detail_layers 1] \
  -output_drc $reports/droute_drc.rpt -verbose 1
set left [mend_route $reports/droute_drc.rpt]
puts "markers after the mending pass: $left"

# The spine is crowded enough that a few markers can stay; their nets are routed again, up to three times
for {set round 1} {$left && $round <= 3} {incr round} {
  reroute_marked_nets $reports/droute_drc.rpt
  detailed_route -bottom_routing_layer [lindex $detail_layers 0] -top_routing_layer [lindex $detail_layers 1] \
    -output_drc $reports/droute_drc.rpt -verbose 1
  set left [mend_route $reports/droute_drc.rpt]
  puts "markers after routing their nets again ($round): $left"
}
set antenna_violations [check_antennas -report_file $reports/droute_antenna.rpt]
puts "antenna violations: $antenna_violations"
save_stage

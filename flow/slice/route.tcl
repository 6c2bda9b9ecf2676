# shaper_slice routing: global route and its repair, fill, detailed route

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report_placed.tcl
read_stage 1

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
global_route -allow_congestion -congestion_report_file $reports/congestion_drt.rpt
source flow/common/congestion.tcl
if {$total > 0} { error "global route overflows by $total" }

# Repair on global-route wires. Setup repair only sizes here, because global-route estimates read paths
# about 100 ps slower than extraction of the same netlist, and its buffers were 1,400 cells that extraction
# did not need. Sizing now keeps the changes on extracted wires, and the route after them, small.
estimate_parasitics -global_routing
report_placed global_route
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_setup_sizing $route_setup_margin
repair_hold $route_hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_placed repaired

# A trial of floorplan or placement settings ends here
if {[info exists ::env(PNR_GLOBAL_ONLY)]} {
  save_stage
  exit
}

# Fill before the detailed route, so the router sees every row complete
filler_placement $fill_cells
check_placement

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
  -top_routing_layer [lindex $routing_layers 1] -verbose 1
set left [mend_route $reports/route_drc.rpt]
puts "markers after the mending pass: $left"
check_antennas -report_file $reports/antenna.rpt

save_stage

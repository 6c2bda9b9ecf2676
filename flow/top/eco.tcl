# shaper_top repair on extracted wires, then an incremental route
#
# No design repair here: on extracted wires it buffered some 1,900 nets even
# at a 5% margin, and the reroute cost 15 to 35 ps of setup. Only the nets that
# are still slow get a buffer each.

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/report_stage.tcl
source flow/common/eco_steps.tcl
source flow/common/clock_steps.tcl
source flow/top/slice_clocks.tcl
source flow/top/port_branches.tcl
read_stage 1

# Hold margin at the data inputs, for the flow's repair only
proc port_hold_margin {margin} {
  set_input_delay {*}[at_mean_arrival sched_clk] -min [expr {-$margin}] \
    [get_ports {desc_in_valid desc_in_data[*] desc_out_ready}]
  set_input_delay {*}[at_mean_arrival bus_clk] -min [expr {-$margin}] [get_ports {bus_in_data[*] bus_in_side[*]}]
}

# The scan inputs into the slices cross the slices' own wiring, which the flow's extraction leaves out, and
# sign-off read them 30 to 47 ps below the flow (run record Top hold buffers). Power recovery and setup repair
# take them with a budget 45 ps tighter, as the kit-update ECO does.
set scan_input_extra 45
proc with_scan_inputs_tightened {extra command} {
  set ports {}
  foreach port [get_ports {scan_in[*]}] {
    if {[get_full_name $port] ne "scan_in\[40\]"} { lappend ports $port }
  }
  set_input_delay {*}[at_mean_arrival sched_clk] -max \
    [expr {0.2 * [get_property [get_clocks sched_clk] period] + $extra}] $ports
  uplevel #0 $command
  read_constraints_again
}

# The planned bus repeaters may take one more buffer where the route left their wire slow (M2 across the
# spine)
proc release_bus_repeaters {} {
  set cells [get_cells bus_repeater*]
  unset_dont_touch $cells
  unset_dont_touch [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
}

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# The last sizing is for paths that a slew buffer took under the target of power recovery, which runs first
# and had spent their slack: one bus path lost 60 ps to a buffer on its repeater's wire.
eco_round [file rootname $out].spef [list \
  "report_stage eco_extracted" \
  "buffer_far_clock_sinks SS $eco_clock_slew_limit $clock_sink_reach $slew_buffer 1" \
  "balance_slice_clocks 0" \
  "with_scan_inputs_tightened $scan_input_extra {repair_setup_sizing $setup_margin}" \
  "port_hold_margin $port_hold_margin" \
  "pad_port_branches {desc_in_data[*]} FF $eco_hold_margin $port_branch_cell 3" \
  "repair_hold $eco_hold_margin" \
  "release_bus_repeaters" \
  "with_scan_enable_free {buffer_slow_nets SS $slew_buffer $slew_reach $eco_slew_limit}" \
  "with_scan_inputs_tightened $scan_input_extra {repair_setup_sizing $power_setup_target}"] $filler_masters \
  [list "with_scan_inputs_tightened $scan_input_extra {recover_power_by_vt SS $power_setup_target $eco_slew_limit}"]
estimate_parasitics -global_routing
report_stage eco

detailed_route -bottom_routing_layer [lindex $detail_layers 0] -top_routing_layer [lindex $detail_layers 1] \
  -output_drc $reports/eco_drc.rpt -verbose 1
set left [mend_route $reports/eco_drc.rpt]
puts "markers after the mending pass: $left"
save_stage

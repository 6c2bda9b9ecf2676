# shaper_top constraints (ps, fF); SIGNOFF_MODE selects func or shift

proc setting {name default} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set mode [setting SIGNOFF_MODE func]
if {$mode eq "shift"} {
  set sched_period 10000.0
  set bus_period 10000.0
} else {
  set sched_period 869.5
  set bus_period 714.2
}

# sched_clk
create_clock -name sched_clk -period $sched_period [get_ports sched_clk]
set_clock_uncertainty -setup 25 [get_clocks sched_clk]
set_clock_uncertainty -hold 8 [get_clocks sched_clk]

# bus_clk
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]
set_clock_uncertainty -setup 20 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

# The two clocks come from unrelated sources, and no path joins them. They are left out of any clock group on
# purpose: a group would cut nothing, and a path that appears between them later is then timed and fails,
# which shows the fault.

# Scan enable is held by the mode: low in function, high while the chains shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% either way. They sit inside the slices, so the
# libraries may be absent here.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# Port drive and load
if {![setting SDC_VIEWS 0]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set sched_outside [at_mean_arrival sched_clk]
set bus_outside [at_mean_arrival bus_clk]

# North edge: descriptors in
set north_inputs [get_ports {desc_in_valid desc_in_data[*]}]
set_input_delay {*}$sched_outside -max 390 $north_inputs
set_input_delay {*}$sched_outside -min 0 $north_inputs
set_output_delay {*}$sched_outside -max 390 [get_ports desc_in_ready]
set_output_delay {*}$sched_outside -min 0 [get_ports desc_in_ready]

# South edge: descriptors out
set south_outputs [get_ports {desc_out_valid desc_out_data[*]}]
set_output_delay {*}$sched_outside -max 350 $south_outputs
set_output_delay {*}$sched_outside -min 0 $south_outputs
set_input_delay {*}$sched_outside -max 350 [get_ports desc_out_ready]
set_input_delay {*}$sched_outside -min 0 [get_ports desc_out_ready]

# West edge: bus in
set bus_inputs [get_ports {bus_in_data[*] bus_in_side[*]}]
set_input_delay {*}$bus_outside -max 357 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs

# East edge: bus out
set bus_outputs [get_ports {bus_out_data[*] bus_out_side[*]}]
set_output_delay {*}$bus_outside -max 320 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# Scan chains: 0 to 39 on sched_clk, 40 on bus_clk
# The chains of the slices run straight from the slices' pins to the top's ports, so the outside gets only a
# fifth of the period. In function the scan ports carry no data.
set sched_scan_budget [expr {0.2 * $sched_period}]
set bus_scan_budget [expr {0.2 * $bus_period}]
set sched_scan_in {}
set sched_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend sched_scan_in [get_ports "scan_in\[$chain\]"]
  lappend sched_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$sched_outside -max $sched_scan_budget $sched_scan_in
set_input_delay {*}$sched_outside -min 0 $sched_scan_in
set_output_delay {*}$sched_outside -max $sched_scan_budget $sched_scan_out
set_output_delay {*}$sched_outside -min 0 $sched_scan_out
set_input_delay {*}$bus_outside -max $bus_scan_budget [get_ports {scan_in[40]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$bus_outside -max $bus_scan_budget [get_ports {scan_out[40]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[40]}]

# Reset
# sched_rst_n is asynchronous at the pin and feeds only the two-flop synchronizer. Its hold check has no
# meaning, and its setup becomes a bound of one functional period on the wire to the first stage.
set_max_delay -ignore_clock_latency 869.5 -from [get_ports sched_rst_n]
set_false_path -hold -from [get_ports sched_rst_n]

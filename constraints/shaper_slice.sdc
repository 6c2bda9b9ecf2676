# shaper_slice constraints (ps, fF); SIGNOFF_MODE selects func or shift

proc setting {name default} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set mode [setting SIGNOFF_MODE func]
if {$mode eq "shift"} {
  set sched_period 10000.0
} else {
  set sched_period 869.5
}

# sched_clk
create_clock -name sched_clk -period $sched_period [get_ports sched_clk]
set_clock_uncertainty -setup 25 [get_clocks sched_clk]
set_clock_uncertainty -hold 8 [get_clocks sched_clk]

# Scan enable is held by the mode: low in function, high while the chains shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% either way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port drive and load
# The block's timing views are written with SDC_VIEWS=1, because a driving cell would be counted into every arc.
if {![setting SDC_VIEWS 0]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sched_clk]

# Links to the top
# Every link is registered on both sides of the boundary, so each side gets half the period. The top's own
# half covers its flop and the wire along the spine to the slice's pins.
set link_budget [expr {0.5 * $sched_period}]
set link_inputs [get_ports {enq_valid enq_data[*] deq_ready}]
set link_outputs [get_ports {enq_ready deq_valid deq_data[*]}]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Reset from the top's pipeline
# The last stage of the top's reset pipeline stands beside the slice's pins, so the wire outside is short and
# the slice keeps most of the period to spread rst_n over its flops.
set reset_budget [expr {0.2 * $sched_period}]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$outside -max $link_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $link_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

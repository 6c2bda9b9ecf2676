# shaper_top clock trees, timing repair against the built trees, legalization

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/report_stage.tcl
source flow/common/clock_steps.tcl
source flow/common/scan_reorder.tcl
source flow/common/spare_cells.tcl
source flow/top/slice_clocks.tcl
source flow/top/port_branches.tcl
read_stage

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Both trees; the slices' clock pins are balanced by the insertion delay that their Liberty views give
set spare_clocks [detach_spare_clocks]
set_cts_config -root_buf $clock_root_buffer -buf_list $clock_buffers
clock_tree_synthesis -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

balance_slice_clocks 1
hang_spares_on_leaves $spare_clocks SS $spare_clock_reach $spare_clock_buffer

# Chains leaf by leaf, before hold repair
foreach group $scan_groups {
  lassign $group clock count first
  for {set chain $first} {$chain < $first + $count} {incr chain} { reorder_chain $chain }
}
spare_registers_dont_touch

# Port budgets now count from the trees' mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_skew -digits 1 -include_internal_latency >> $reports/cts_skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $reports/cts_skew.rpt

repair_design_all -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
pad_port_branches {desc_in_data[*]} FF [expr {$hold_margin + $port_hold_margin}] $port_branch_cell 3
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
save_stage

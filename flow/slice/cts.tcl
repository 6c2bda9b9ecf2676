# shaper_slice clock tree, then setup and hold repair on the built tree

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report_placed.tcl
source flow/common/clock_steps.tcl
source flow/common/scan_reorder.tcl
source flow/common/spare_cells.tcl
read_stage

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# The SRAMs come off the clock before the tree is built, or the builder puts
# them on a tree of their own far ahead of the registers. They are hung on the
# register tree afterwards, early by the lead of the settings, which gives their
# inputs hold margin and their read data time.
set sram_clocks [detach_clock_pins $macro_masters clk]
set spare_clocks [detach_spare_clocks]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root -max_skew $tree_max_skew -no_inverters \
  {*}[leaf_slew_options $tree_leaf_slew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
hang_on_tree $sram_clocks $macro_clock_lead SS $macro_clock_reach $macro_clock_buffer
hang_spares_on_leaves $spare_clocks SS

# Chains leaf by leaf, before hold repair, each hop towards a leaf that the clock reaches no later
foreach group $scan_groups {
  lassign $group clock count first
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    reorder_chain $chain $scan_hold_corner $scan_leaf_tolerance
  }
}
spare_registers_dont_touch

# Constraints again, with port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
estimate_parasitics -placement
report_placed tree

repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_placed cts
save_stage

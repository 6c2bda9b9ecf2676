# shaper_top global route, repair on routed estimates, congestion map

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/report_stage.tcl
source flow/top/port_branches.tcl
read_stage 1

# Estimates go by the extraction rules again, as the clock wire setting of read_stage drops them. On the RC
# table the global routes read the top's deep sched_clk tree about 100 ps late at SS and the slices' short
# branches about 40, so hold repair padded paths out of the slices that extraction clears by 50 ps.
use_extraction_rules $platform/rcx_patterns.rules

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
global_route -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_before_repair

# On global routes, repair_design and a full setup repair buffer every net beside or over the slices for
# sharper edges, which no limit asks for: each added some 10,000 cells. repair_design is left out and setup
# repair only sizes the cells of failing paths (its finish alone had added 10,700 buffers).
global_route -start_incremental
repair_setup_sizing $setup_margin
pad_port_branches {desc_in_data[*]} FF [expr {$hold_margin + $port_hold_margin}] $port_branch_cell 3
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
set stage_reports $reports
set reports $reports/groute
file mkdir $reports
source flow/common/congestion.tcl
set reports $stage_reports
check_antennas -report_file $reports/groute_antenna.rpt
report_stage groute
save_stage

# shaper_top global route, to read congestion along the spine

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
read_stage

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
source flow/common/congestion.tcl
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 3 -digits 1 > $reports/routed_estimate.rpt

save_stage

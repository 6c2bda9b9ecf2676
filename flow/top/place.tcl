# shaper_top placement: timing-driven global placement, repair, legalization

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report_placed.tcl
read_stage

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Every switching port gets a buffer of its own; scan_en is held by case analysis, which buffer_ports skips
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_buffered
repair_design_all
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_placed placed
save_stage

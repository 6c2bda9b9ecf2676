# shaper_top scan chains, stitched after a first global placement

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
read_stage

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
global_placement -density $place_density
source flow/common/scan_stitch.tcl

save_stage

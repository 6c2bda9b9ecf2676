# shaper_slice abstract and timing views for the top, one corner a session
#
# These come from the placed slice, with ideal clocks and estimated wires, so
# they are placement estimates and are replaced by the routed slice's views.

set view_corner $::env(PNR_VIEW_CORNER)
source flow/slice/settings.tcl
set corners [list $view_corner]
source flow/common/kit.tcl
source flow/common/stage.tcl
read_db $::env(PNR_IN)

# write_timing_model would count a driving cell into every arc
set views $out
file mkdir $views
set constraints [open $::env(PNR_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $constraints] \n] {^\s*set_driving_cell\M}]
close $constraints
set view_sdc $views/shaper_slice_$view_corner.sdc
set handle [open $view_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $view_sdc
set_wire_values
estimate_parasitics -placement

write_timing_model -corner $view_corner -library_name shaper_slice_${view_corner}_placed_estimate \
  -cell_name shaper_slice $views/shaper_slice_$view_corner.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/shaper_slice.lef
}

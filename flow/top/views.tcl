# shaper_top abstract and timing views, one corner a session, from the routed top

set view_corner $::env(PNR_VIEW_CORNER)
source flow/top/settings.tcl
set corners [list $view_corner]
source flow/common/kit.tcl
source flow/common/stage.tcl
read_db $::env(PNR_IN)

# Without the slice's timing view every path through a slice would drop out of the model unnoticed
if {![llength [get_lib_cells -quiet */shaper_slice]]} {
  error "no Liberty view of shaper_slice for $view_corner in $slice_views"
}

# write_timing_model would count a driving cell into every arc
set views $out
file mkdir $views
set constraints [open $::env(PNR_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $constraints] \n] {^\s*set_driving_cell\M}]
close $constraints
set view_sdc $views/shaper_top_$view_corner.sdc
set handle [open $view_sdc w]
puts $handle [join $kept \n]
close $handle
set ::clock_tree_built 1
read_sdc $view_sdc
set_wire_values
read_spef [file rootname $::env(PNR_IN)].spef

write_timing_model -library_name shaper_top_$view_corner -cell_name shaper_top $views/shaper_top_$view_corner.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/shaper_top.lef
}

# shaper_slice abstract and timing views for the top, one corner a session
#
# From the routed slice they carry the built tree and extracted wires. Taken
# from an earlier stage (PNR_VIEW_SOURCE) they are estimates only.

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
set ::clock_tree_built [expr {[file rootname [file tail $::env(PNR_IN)]] in {cts route final}}]
read_sdc $view_sdc
set_wire_values
if {[file exists [file rootname $::env(PNR_IN)].spef]} {
  read_spef [file rootname $::env(PNR_IN)].spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name shaper_slice_$view_corner \
  -cell_name shaper_slice $views/shaper_slice_$view_corner.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/shaper_slice.lef
  write_pin_placement $views/shaper_slice.pins.tcl
}

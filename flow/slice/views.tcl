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

# Mean clock arrival at the registers, midway between early and late, which the top's tree balances its own
# registers against
set arrival_sum 0.0
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} continue
  set arrival_sum [expr {$arrival_sum + ($early + $late) / 2}]
  incr registers
}
if {!$registers} { error "no register has a clock arrival" }
set handle [open $views/shaper_slice_$view_corner.clock w]
puts $handle [format "mean_register_arrival_ps %.1f registers %d" [expr {$arrival_sum / $registers}] $registers]
close $handle

write_timing_model -library_name shaper_slice_$view_corner \
  -cell_name shaper_slice $views/shaper_slice_$view_corner.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/shaper_slice.lef
  write_pin_placement $views/shaper_slice.pins.tcl
}

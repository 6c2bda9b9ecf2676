# shaper_slice placement: timing-driven global placement, repair, legalization

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report_placed.tcl
source flow/common/spare_cells.tcl
read_stage

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
if {[llength $padded_masters]} {
  set_placement_padding -masters [get_lib_cells $padded_masters] -left 1 -right 1
}
# Global placement times the flops at their synthesized sizes. Free to size them, it spread the logic
# otherwise, and the detailed route left 195 markers under flow context 2's lowest pins.
set_dont_use [get_lib_cells $sized_flops]
global_placement -timing_driven -density $place_density
unset_dont_use [get_lib_cells $sized_flops]
create_spare_clusters $spare_sites $spare_mix {*}$spare_ties $spare_clock $macro_halo
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design_all
repair_timing -setup -setup_margin $place_setup_margin

# The partial blockages over the channels only steer global placement; the
# taps and end caps beneath them would fail the placement check.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_placed placed
save_stage

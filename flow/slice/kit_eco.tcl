# shaper_slice kit-update ECO on the signed-off database: banned cells swapped, then setup, hold and slew
# repaired under the updated wire capacitance, sizing first, with unchanged cells locked

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report_placed.tcl
source flow/common/eco_steps.tcl
source flow/common/kit_update.tcl
read_stage 1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set slack_report $reports/kit_slack.rpt
file delete $slack_report

# Slack on the signed-off wires, then on the same wires under the updated rules
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(PNR_IN)].spef
}
report_kit_slack signed_off $slack_report
extract_for_timing $out.start.spef
report_kit_slack updated_rules $slack_report
report_placed kit_start

# Banned cells
puts "banned instances at the start: [llength [banned_instances]]"
swap_banned_cells

# Repair in place first: another Vt or size of the same footprint, so that no cell moves and no wire
# changes. The margin covers the difference between this extraction and sign-off's.
set kit_setup_margin 10
set kit_slew_limit 300
repair_in_place $kit_setup_margin $kit_slew_limit
grow_in_place $kit_slew_limit $out.grown.spef
report_kit_slack in_place $slack_report
set_max_transition $kit_slew_limit [current_design]
report_check_types -max_slew -violators > $reports/kit_in_place_slew.rpt

# A round that sizes or buffers, then the incremental route, where that was not enough. It stays off for
# slew alone: on this route the incremental route took 130 to 500 untouched nets in the north strip round
# the macros, one 167 um longer, and lost 113 to 140 ps of setup.
set kit_round_for_slew 0
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set misses [kit_misses $kit_slew_limit]
set timing_misses [expr {[get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack] < 0 || \
  [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack] < 0}]
if {$timing_misses || ($misses && $kit_round_for_slew)} {
  kit_round [list \
    "size_slow_drivers $kit_slew_limit" \
    "repair_setup_misses $kit_setup_margin" \
    "repair_hold_misses $eco_hold_margin"] $fill_cells
  estimate_parasitics -global_routing
  report_placed kit_repaired
  for {set pass 1} {$pass <= 3} {incr pass} {
    detailed_route -output_drc $reports/kit_drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
      -top_routing_layer [lindex $routing_layers 1] -verbose 1
    set markers [mend_route $reports/kit_drc.rpt]
    puts "kit route pass $pass: $markers markers"
    if {!$markers} break
  }
}
check_antennas -report_file $reports/kit_antenna.rpt
global_connect

save_stage
write_verilog $out.v
write_verilog -include_pwr_gnd $out.pg.v
file delete $out.spef
extract_for_timing $out.spef
report_kit_slack repaired $slack_report
report_placed kit_final

set left [llength [banned_instances]]
puts "banned instances at the end: $left"
if {$left} { error "kit update: $left banned instances left" }

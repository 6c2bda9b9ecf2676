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
read_constraints_again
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
# The scan-enable tree's pins show their slew only with scan_en free of its case analysis, and sign-off read
# two at 0.3232 ns where the flow's function mode read none. Its slow drivers take SLVT in place at the slice
# ECO's own target (settings: eco_slew_limit, 290 ps), as sign-off reads slews up to 1.09 times this
# extraction. The same target for every net took the ECO's route through three rounds, and the router then
# moved two nets outside the ECO by over 10 um.
with_scan_enable_free {swap_slow_drivers $eco_slew_limit}
grow_in_place $kit_slew_limit $out.grown.spef
report_kit_slack in_place $slack_report
set_max_transition $kit_slew_limit [current_design]
report_check_types -max_slew -violators > $reports/kit_in_place_slew.rpt

# The ECO's route. A pin still over the ECO's slew target on a net that runs far longer than its direct
# length is mended by a new route of that net alone: in the signed-off route three such nets ran about
# 200 um round the macros for loads 16 to 25 um away. Misses left after that get a round that sizes, and
# buffers for timing. Each round routes only the ECO's nets, and reports every net whose wire length changed.
set kit_detour_ratio 2.0
set kit_detour_reach 20.0
file delete {*}[glob -nocomplain $reports/kit_route_round*.rpt]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
for {set round 1} {$round <= 3} {incr round} {
  set detours [detoured_slow_nets $kit_slew_limit $kit_detour_ratio $kit_detour_reach]
  set misses [kit_misses $kit_slew_limit]
  if {![llength $detours] && !$misses} break
  set repairs {}
  if {![llength $detours]} {
    set repairs [list \
      "size_slow_drivers $kit_slew_limit" \
      "repair_setup_misses $kit_setup_margin" \
      "repair_hold_misses $eco_hold_margin"]
  }
  kit_round $repairs $detours $fill_cells $routing_layers $reports/kit_route_round$round.rpt
  extract_for_timing $out.round$round.spef
  report_kit_slack round$round $slack_report
  report_placed kit_round$round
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
set_max_transition $kit_slew_limit [current_design]
report_check_types -max_slew -violators > $reports/kit_final_slew.rpt

set left [llength [banned_instances]]
puts "banned instances at the end: $left"
if {$left} { error "kit update: $left banned instances left" }

# shaper_top kit-update ECO on the signed-off database, timed with the ECO slice's views: banned cells
# swapped, then setup, hold and slew repaired under the updated wire capacitance, other Vt first

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/report_stage.tcl
source flow/common/eco_steps.tcl
source flow/common/kit_update.tcl
read_stage 1

set slack_report $reports/kit_slack.rpt
file delete $slack_report

# Slack on the signed-off wires, then on the same wires under the updated rules
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(PNR_IN)].spef
}
read_constraints_again
report_kit_slack signed_off $slack_report
extract_for_timing [file rootname $out].start.spef
report_kit_slack updated_rules $slack_report
report_stage kit_start

# Banned cells
puts "banned instances at the start: [llength [banned_instances]]"
swap_banned_cells

# Repair in place first, as in the slice. The scan inputs run from the north edge straight into the slices,
# over their wiring, which this session's extraction does not see: sign-off read those paths 31 to 40 ps
# below the flow on release 1.4's ECO (run record Scheduling and merge faults). Their budget is
# tightened by that much for the repair only. Every path is repaired to 25 ps: at 10 ps the Vt swaps left
# a path from a slice's output into the merge at +10.9 ps in the flow and -4.0 ps at sign-off (layouts of
# the held turns), and at 25 ps they reach +13.3 ps in the flow and +12.6 ps at sign-off.
set kit_setup_margin 25
set kit_slew_limit 300
set kit_scan_input_extra 45
set scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne "scan_in\[40\]"} { lappend scan_inputs $port }
}
set_input_delay {*}[at_mean_arrival sched_clk] -max \
  [expr {0.2 * [get_property [get_clocks sched_clk] period] + $kit_scan_input_extra}] $scan_inputs
report_kit_slack scan_inputs_tightened $slack_report
repair_in_place $kit_setup_margin $kit_slew_limit
read_constraints_again
report_kit_slack in_place $slack_report

# The ECO's route, as in the slice: nets that run far longer than their direct length get a new route of
# their own first, then misses get a round that sizes, then buffers. The planned repeaters and the scan_en
# tree keep their cells. Each round routes only the ECO's nets and reports every net whose length changed.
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
      "repair_hold_misses $eco_hold_margin" \
      "buffer_slow_nets SS $slew_buffer $slew_reach $kit_slew_limit"]
  }
  kit_round $repairs $detours $filler_masters $detail_layers $reports/kit_route_round$round.rpt
  extract_for_timing [file rootname $out].round$round.spef
  report_kit_slack round$round $slack_report
  report_stage kit_round$round
}
check_antennas -report_file $reports/kit_antenna.rpt
global_connect

write_db $out.odb
write_def $out.def
write_verilog [file rootname $out].v
file delete [file rootname $out].spef
extract_for_timing [file rootname $out].spef
report_kit_slack repaired $slack_report
report_stage kit_final
set_max_transition $kit_slew_limit [current_design]
report_check_types -max_slew -violators > $reports/kit_final_slew.rpt

set left [llength [banned_instances]]
puts "banned instances at the end: $left"
if {$left} { error "kit update: $left banned instances left" }

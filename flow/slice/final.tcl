# shaper_slice final database, netlist and sign-off figures on extracted wires

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/report_placed.tcl
source flow/common/eco_steps.tcl
source flow/common/final_steps.tcl
read_stage 1

# Supplies for the fill and every cell added since the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# The router goes on from its own wires where the first call left markers
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
for {set pass 1} {$pass <= 3} {incr pass} {
  detailed_route -output_drc $reports/final_drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
    -top_routing_layer [lindex $routing_layers 1] -verbose 1
  set handle [open $reports/final_drc.rpt]
  set markers [regexp -all {violation type} [read $handle]]
  close $handle
  puts "detailed route pass $pass: $markers markers"
  if {!$markers} break
  set markers [mend_route $reports/final_drc.rpt]
  puts "mending pass $pass: $markers markers"
  if {!$markers} break
}

# Extraction drops the router's patches, so the database is written first
save_stage
write_verilog $out.v
write_verilog -include_pwr_gnd $out.pg.v

# The extractor refuses a layout with shorts; the markers are then in the
# report above and the stage ends without figures.
file delete $out.spef
extract_for_timing $out.spef
read_constraints_again

# Slew misses left on the extracted wires are mended in place
if {[with_scan_enable_free {swap_slew_drivers SS}]} {
  save_stage
  write_verilog $out.v
  write_verilog -include_pwr_gnd $out.pg.v
}
# Setup misses left on the extracted wires, where the ECO's route took them another way, are mended by
# another Vt in place, up to this much setup slack (ps)
set final_setup_margin 5
if {[repair_setup_in_place $final_setup_margin]} {
  save_stage
  write_verilog $out.v
  write_verilog -include_pwr_gnd $out.pg.v
}
report_placed final
report_clock_skew > $reports/final_skew.rpt

# shaper_top filler, checks, extracted timing and the final views

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/report_stage.tcl
source flow/common/eco_steps.tcl
read_stage 1

filler_placement $filler_masters
global_connect
check_placement

# The router goes on from its own wires where the ECO's route left markers
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
for {set pass 1} {$pass <= 3} {incr pass} {
  set markers [mend_route $reports/eco_drc.rpt]
  puts "mending pass $pass: $markers markers"
  if {!$markers} break
  detailed_route -bottom_routing_layer [lindex $detail_layers 0] -top_routing_layer [lindex $detail_layers 1] \
    -output_drc $reports/eco_drc.rpt -verbose 1
}

# Checks on the finished layout
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Views, written before extraction
write_db $out.odb
write_def $out.def
write_verilog [file rootname $out].v
write_pin_placement [file rootname $out].pins

extract_for_timing [file rootname $out].spef
read_constraints_again
report_stage final
report_clock_skew -digits 1 >> $reports/final.rpt

# shaper_top metal-only ECO on the kit-update ECO's database: the change made from spares by
# connections alone, and the touched nets stripped of their wires for the scratch route

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/metal_eco.tcl
read_db $::env(PNR_IN)

foreach name {touched.tcl spares.tcl ties.tcl problems.tcl route.tcl wires.tcl} {
  file delete $metal_eco_work/$name
}
file delete $reports/metal_eco.rpt $reports/metal_eco_nets.rpt
set ties [apply_metal_eco [read_metal_eco_change $::env(METAL_ECO_CHANGE)]]

write_lines spares.tcl [lmap {spare entry} $metal_eco_used { list $spare {*}$entry }]
write_lines ties.tcl $ties
write_lines touched.tcl [lmap {name entry} $metal_eco_touched { list $name {*}$entry }]
add_problems $metal_eco_problems
if {[llength $metal_eco_problems]} {
  write_metal_eco_report $reports/metal_eco.rpt {} {}
  error "metal ECO: the change can't be built from the spares"
}

set block [ord::get_db_block]
foreach name [dict keys $metal_eco_touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal ECO: [dict size $metal_eco_used] spares used, [dict size $metal_eco_touched] nets to route again"
save_stage

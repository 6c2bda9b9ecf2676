# shaper_top power grid: M1/M2 rails and M5 straps in the spine, M8/M9 mesh,
# via stacks down to the slices' M5 straps with only pads on M6 and M7

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
read_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap

# M8 pairs on each slice row's edges, centre line and quarter lines, where the slices' supply pins end
# and where the block's own analysis meets them in the middle; the spine gets pairs at an even pitch
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  dict set rows [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set pair [expr {2 * $m8_width + $m8_spacing}]
set m8_pairs {}
dict for {bottom top} $rows {
  set height [expr {$top - $bottom}]
  lappend m8_pairs $bottom [expr {$bottom + $height / 4}] [expr {$bottom + $height / 2 - $m8_width - $m8_spacing / 2}] \
    [expr {$bottom + 3 * $height / 4}] [expr {$top - $pair}]
}
lassign [lsort -real [dict keys $rows]] lower upper
set spine_bottom [dict get $rows $lower]
for {set y [expr {$spine_bottom + $spine_m8_pitch}]} {$y + $pair < $upper - 1.0} {set y [expr {$y + $spine_m8_pitch}]} {
  lappend m8_pairs $y
}
foreach y $m8_pairs {
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch [expr {2 * $pair}] \
    -offset [expr {$y - $core_bottom}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo $slice_halo
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage

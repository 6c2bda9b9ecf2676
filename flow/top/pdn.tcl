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

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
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

# shaper_slice power grid: M1 and M2 rails, M5 straps as pins

source flow/slice/settings.tcl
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
add_pdn_stripe -grid core -layer M5 -extend_to_boundary {*}$m5_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros: their M4 supply pins meet the M5 straps
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage

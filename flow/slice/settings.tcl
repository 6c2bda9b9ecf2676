# shaper_slice layout settings

set corners {SS FF}
set extra_lefs {}
set extra_libs {}

# Floorplan
set utilization 0.63
set core_margin 0.54
set band_min 32.0
set channel_min 21.0
set macro_halo 2.0
set short_row 14.0
set tap_distance 25

# Macro row, west to east, one column at a time from the north edge down.
# Each pair is a column mirrored MY (pins east) and one left as is (pins west).
set macro_columns {
  {MY {u_session_sram_0 u_session_sram_1}}
  {R0 {u_calendar_sram}}
  {MY {u_flow_ctx_sram_0}}
  {R0 {u_flow_ctx_sram_1}}
  {MY {u_desc_sram_0 u_desc_sram_1}}
  {R0 {u_desc_sram_2 u_desc_sram_3}}
  {MY {u_flow_ctx_sram_2}}
  {R0 {u_flow_ctx_sram_3}}
}
set back_gap 0.6

# Pins
set pin_edge bottom
set pin_span 64.0
set pin_layers {M3 M5}

# Power grid
set supply_pin_layer M5
set rail_width 0.018
set m4_strap {-width 0.12 -spacing 0.216 -pitch 10.8 -offset 1.0}
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}

# Scan
set scan_groups {{sched_clk 6 0}}
set scan_max_length 2000
set scan_skip {*u_reset_sync*stage*}

# Placement
set place_density 0.62
set routing_layers {M2 M5}
set clock_layers {M4 M5}

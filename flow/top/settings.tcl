# shaper_top layout settings

set corners {SS FF}
set slice_views $::env(PNR_VIEWS)
set extra_lefs [list $slice_views/shaper_slice.lef]
set extra_libs [glob -nocomplain $slice_views/shaper_slice_*.lib]

# Floorplan
set slice_master shaper_slice
set slice_rows {
  {R0 {u_slice_0 u_slice_1 u_slice_2}}
  {MX {u_slice_3 u_slice_4 u_slice_5}}
}
set slice_channel 10.8
set channel_max 12.0
set spine_height 40.0
set die_margin 2.7
set slice_halo 1.08
set short_row 14.0
set tap_distance 25

# Bus register columns, as shares of the die width
set bus_columns {
  {bus_stage_1 {u_bus_stage_1[./]*} 0.25}
  {bus_stage_2 {u_bus_stage_2[./]*} 0.75}
}
set bus_column_width 16.2

# Pins: edge, share of the edge (from, to) and ports
set pin_groups {
  {top    0.30 0.70 {desc_in_valid desc_in_data* desc_in_ready}}
  {top    0.46 0.54 {sched_clk sched_rst_n scan_en scan_in* scan_out*}}
  {bottom 0.30 0.70 {desc_out_valid desc_out_data* desc_out_ready}}
  {left   spine spine {bus_clk bus_in_data* bus_in_side*}}
  {right  spine spine {bus_out_data* bus_out_side*}}
}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# Power grid
set supply_pin_layer M9
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m8_strap {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0}
set m9_strap {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0}
set m8_m9_cut_pitch 0.114
# The stacks down to M5 would get V6 cuts 34 nm apart, under the 45 nm that the deck asks.
set stack_cut_pitch {0.078 0.078}

# Scan
set scan_groups {{sched_clk 4 36} {bus_clk 1 40}}
set scan_max_length 2000
set scan_skip {*u_reset_sync*stage*}

# Placement and global route
set place_density 0.60
set routing_layers {M2 M7}
set clock_layers {M4 M7}
set congestion_bin 5.4

# Clock trees
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30

# Repair after the tree; the slew margin covers what global routes add to placement estimates
set slew_margin 30
set setup_margin 15
set hold_margin 10
# On extracted wires, a small hold margin keeps the incremental route small
set eco_hold_margin 2

# Routing and finish
set detail_layers {M1 M7}
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

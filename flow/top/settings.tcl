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
# Repeaters between the columns at a third and two thirds of their distance, some 110 um apart on M4,
# which keeps slew near 80 ps at SS with a four-times buffer
set bus_repeater BUFx4_ASAP7_75t_L
set bus_repeater_shares {0.4167 0.5833}
set bus_repeater_width 5.4

# scan_en tree, by level: square (um), most loads a buffer, buffer. Leaves take at most 24 pins in 12 um,
# then 16 leaves in 60 um, then 8 branches in 200 um, then trunks of 150 um and die halves. A trunk load
# further than the reach (um) from its driver gets a repeater halfway: the port buffer's six trunks spanning
# the die gave 0.52 ns of slew at SS on extracted wires.
set scan_en_root_buffer BUFx12f_ASAP7_75t_L
set scan_en_levels {
  {12.0 24 BUFx4_ASAP7_75t_L}
  {60.0 16 BUFx4_ASAP7_75t_L}
  {200.0 8 BUFx8_ASAP7_75t_L}
  {150.0 3 BUFx8_ASAP7_75t_L}
  {330.0 3 BUFx8_ASAP7_75t_L}
}
set scan_en_trunk_reach 90.0
set scan_en_trunk_buffer BUFx8_ASAP7_75t_L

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
set pin_file handoff/shaper_top.pins

# Power grid
set supply_pin_layer M9
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
# M8 pairs lie on each slice's edges and centre line, where the block's supply pins end and meet, and on its
# quarter lines. At 0.64 um the stacks' M6 pads stay under the 0.64 um that the deck allows upright.
set m8_width 0.64
set m8_spacing 0.5
set spine_m8_pitch 8.0
set m9_strap {-width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0}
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
# Buffers at each slice's clock pin, one at a time while its registers run over half a step (ps) ahead
set slice_clock_buffer BUFx2_ASAP7_75t_L
set slice_clock_step 30
set slice_clock_buffers_max 12
# The slices' registers run this much (ps) after the top's mean. Paths out of the slices into the merge's rank
# logic and scan paths into them both keep under 35 ps of setup at sign-off, so neither side gets a lag.
set slice_clock_lag 0

# Repair after the tree; the slew margin covers what global routes add to placement estimates
set slew_margin 30
# The flow reads the top's near-critical paths up to 10 ps better than sign-off, and the ECO's second balance
# of the slice clocks takes up to 15 ps more from the paths out of the slices
set setup_margin 25
# Hold margins cover how far each stage's estimate reads above sign-off's slack (run record Flow margins
# against sign-off)
set hold_margin 10
set eco_hold_margin 7
# Input ports get more: flat timing read a port register's hold 10 ps below the top's own run at SS, as the
# slices' registers may sit up to half a clock buffer step off the top's mean
set port_hold_margin 12
# Delay cell for the north data inputs' own hold delay
set port_branch_cell HB4xp67_ASAP7_75t_L
# Nets that extraction still reads over 270 ps at SS get a buffer halfway to their loads beyond 20 um. The
# kit update's wire capacitance raised the bus repeaters' input slews by up to 10%, and at 280 ps its ECO
# had to size repeaters on the spine, whose new wires moved a neighbour by 11.8 um.
set slew_buffer BUFx4_ASAP7_75t_L
set slew_reach 20
set eco_slew_limit 270
# Power recovery keeps this much setup slack at SS in the flow's timer, which reads the top's near-critical
# paths up to 10 ps above sign-off, so that sign-off keeps 15 ps for the kit-update ECO after the incremental
# route has taken a few
set power_setup_target 35
# A register over 50 ps of clock slew at SS (sign-off allows 60 at TT) that stands over 8 um from the rest of
# its leaf gets a buffer of its own
set eco_clock_slew_limit 50
set clock_sink_reach 8

# Routing and finish
# No signal wire on M1: wires off the cells' pin centres by 3 nm widened their M1 beside a V0, which the
# kit's deck flags (V0.M1.AUX.3)
set detail_layers {M2 M7}
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Spare cells (plan, Spare cells): one cluster of the mix below at each site (um), placed before any
# other cell and fixed. The sites stand in two staggered rows along the spine, 34 um apart, over the
# stretch that the spine's logic takes (x 80 to 590 um), so that the spares stay under 2% of the top's
# placed cells now that its storage is clock-gated.
set spare_prefix spare_
set spare_mix {
  INVx1_ASAP7_75t_L   2 inv
  BUFx2_ASAP7_75t_L   1 buf
  NAND2x1_ASAP7_75t_L 2 nand2
  NOR2x1_ASAP7_75t_L  2 nor2
  AOI21x1_ASAP7_75t_L 1 aoi21
  OAI21x1_ASAP7_75t_L 1 oai21
  AOI22x1_ASAP7_75t_L 1 aoi22
  OAI22x1_ASAP7_75t_L 1 oai22
  XOR2x1_ASAP7_75t_L  1 xor2
  XNOR2x1_ASAP7_75t_L 1 xnor2
  SDFHx1_ASAP7_75t_L  2 reg
}
set spare_ties {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}
set spare_clock sched_clk
# A spare register further than this (um) from every leaf's pins gets a clock buffer of its own halfway to the
# nearest: on one leaf's wire at 13 to 131 um, 24 spare registers read up to 84.92 ps of clock slew at TT,
# against 60
set spare_clock_reach 20.0
set spare_clock_buffer BUFx4_ASAP7_75t_L
set spare_sites {
  {97.0 139.5} {131.0 139.5} {165.0 139.5} {199.0 139.5} {233.0 139.5} {267.0 139.5} {301.0 139.5} {335.0 139.5} {369.0 139.5}
  {403.0 139.5} {437.0 139.5} {471.0 139.5} {505.0 139.5} {539.0 139.5} {573.0 139.5} {80.0 158.5} {114.0 158.5} {148.0 158.5}
  {182.0 158.5} {216.0 158.5} {250.0 158.5} {284.0 158.5} {318.0 158.5} {352.0 158.5} {386.0 158.5} {420.0 158.5} {454.0 158.5}
  {488.0 158.5} {522.0 158.5} {556.0 158.5} {590.0 158.5}
}

# A trial's changed settings, from a file under build/
if {[info exists ::env(PNR_TRIAL)] && $::env(PNR_TRIAL) ne ""} {
  source $::env(PNR_TRIAL)
}

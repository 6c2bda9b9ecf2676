# shaper_slice layout settings

set corners {SS FF}
set extra_lefs {}
set extra_libs {}

# Floorplan
# The outline stays the one handed off: the core height is held, and the netlist may fill it up to the
# density below (cells and macros over the core)
set held_core_height 125.55
set utilization_max 0.67
set core_margin 0.54
set band_min 32.0
set channel_min 21.0
set macro_halo 2.0
# The placer fills the band to the density that the channels and the strip leave it (0.89 at 0.35 and 0.5), and
# the detailed route then stalled under the flow-context channels; more logic in the channels and the strip
# lets it close
set channel_density 0.40
set mouth_depth 6.0
set mouth_overhang 4.0
# With the ordered waiting stacks the global route overflowed by 18 at the mouth of the flow-context
# channel under flow context 2's lowest pins; 0.4 leaves it none
set mouth_density 0.4
# Hard keep-out across each channel's mouth, under both columns' bottom corners (um): how far it reaches under
# the macros and how deep. The ECO's route left its markers within 2 um of a pin edge and 6 um of the bottom.
set corner_keepout_inside 1.0
set corner_keepout_depth 6.0
set short_row 14.0
set tap_distance 25

# Macro row, west to east, one column at a time from the north edge down.
# Each pair is a column mirrored MY (pins east) and one left as is (pins west).
# The two flow-context pairs stand side by side, because their four read
# ports meet in one multiplexer and no wire crosses a macro below M5.
set macro_columns {
  {MY {u_session_sram_0 u_session_sram_1}}
  {R0 {u_calendar_sram}}
  {MY {u_flow_ctx_sram_0}}
  {R0 {u_flow_ctx_sram_1}}
  {MY {u_flow_ctx_sram_2}}
  {R0 {u_flow_ctx_sram_3}}
  {MY {u_desc_sram_0 u_desc_sram_1}}
  {R0 {u_desc_sram_2 u_desc_sram_3}}
}
set back_gap 0.6
# Stacked macros stand apart, because the lowest M4 pins of the upper one
# sit 48 nm above its edge and a wire leaving them breaks the spacing to
# the lower one's obstruction. A multiple of the M4 pitch.
set column_gap 0.96
# A strip along the north edge, above the macros, in which the memories'
# address and control logic of neighbouring channels meets: over the macros
# only M5 runs, upright, so without it those wires went round by the band.
set north_strip 5.4
set north_strip_density 0.65
set macro_pin_pitch 0.048

# Pins
set pin_edge bottom
set pin_span 64.0
# M5 pins at the edge clash with the M5 straps, which reach the boundary
set pin_layers {M3}

# Power grid
set supply_pin_layer M5
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}

# Scan
set scan_groups {{sched_clk 6 0}}
set scan_max_length 2000
set scan_skip {*u_reset_sync*stage*}
# After the tree, a chain steps from leaf to leaf only towards a clock that arrives no later at FF, give or
# take the tolerance (ps), so the hops between leaves need no hold buffers at their scan inputs
set scan_hold_corner FF
set scan_leaf_tolerance 0.0

# Placement
set place_density 0.55
set padded_masters {}
set routing_layers {M2 M5}
set clock_layers {M4 M5}
set place_setup_margin 10
# Repairs may size the scan flops and take them in SLVT (SDFHx1 in SLVT is a kit-update cell). The launch
# flops of the failing paths spent 60 to 130 ps from clock to QN as SDFHx1 in LVT.
set sized_flops {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L
  SDFHx2_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL}

# Clock tree
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root BUFx12f_ASAP7_75t_L
set tree_max_skew 30
# Leaves aim at 45 ps of slew at the registers rather than the libraries' 32.6 ps, so each drives more of them.
# That takes about 150 tree buffers and 440 hold buffers out, and sign-off reads 37 ps at TT against its 60.
set tree_leaf_slew 45
# The SRAMs' clock pins come this much (ps) ahead of the registers' mean arrival. Their inputs come straight
# from the port registers with some 700 ps to spare at SS, while their read data, 218 ps after the clock, fed
# failing paths into the enqueue unit; at a lead of 30 the inputs also took hold buffers.
set macro_clock_lead 90
set macro_clock_reach 80.0
set macro_clock_buffer BUFx4_ASAP7_75t_L
# Hold margins cover how far each stage's estimate reads above sign-off's slack (run record Flow margins
# against sign-off): 99th percentile on placement and global-route estimates, 99.9th on extraction
set hold_margin 8
set cts_setup_margin 5

# Routing
set congestion_bin 5.4
set route_setup_margin 5
set route_hold_margin 7
set eco_setup_margin 20
# Extraction here and at sign-off differ a little from the router's estimate
set slew_margin 15
set eco_hold_margin 7
# Nets that extraction still reads over 290 ps at SS get a buffer halfway to their loads beyond 20 um;
# sign-off read slews up to 1.09 times the flow's extraction
set slew_buffer BUFx4_ASAP7_75t_L
set slew_reach 20
set eco_slew_limit 290
# Power recovery keeps this much setup slack at SS in the flow's timer. At 20 ps, an SRAM read path came out
# of the incremental route at -6.4 ps; 35 ps leaves sign-off 15 ps for the kit-update ECO.
set power_setup_target 35
# A register over 50 ps of clock slew at SS (sign-off allows 60 at TT) that stands over 8 um from the rest of
# its leaf gets a buffer of its own
set eco_clock_slew_limit 50
set clock_sink_reach 8
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Spare cells (plan, Spare cells): one cluster of the mix below at each site (um), placed before any
# other cell and fixed. The sites lie where the logic sits: two staggered rows over the logic band,
# a column down each channel between the macro columns (the west channel is wider below the calendar
# SRAM), and five in the north strip, one over each macro group that no channel cluster reaches.
# Every placed logic cell then has a cluster centre within 24.4 um on the placement of release 1.2.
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
set spare_sites {
  {15.59 8.0} {45.78 8.0} {75.96 8.0} {106.15 8.0} {136.34 8.0} {166.52 8.0} {196.71 8.0}
  {2.0 26.0} {30.38 26.0} {60.62 26.0} {90.88 26.0} {121.12 26.0} {151.38 26.0} {181.62 26.0} {210.0 26.0}
  {32.0 48.0} {32.0 70.0} {27.8 93.0} {27.8 114.0}
  {74.5 50.0} {74.5 82.0} {74.5 112.0}
  {129.5 50.0} {129.5 82.0} {129.5 112.0}
  {184.6 50.0} {184.6 82.0} {184.6 112.0}
  {8.0 123.0} {55.0 123.0} {102.0 123.0} {158.0 123.0} {203.0 123.0}
}

# A trial's changed settings, from a file under build/
if {[info exists ::env(PNR_TRIAL)] && $::env(PNR_TRIAL) ne ""} {
  source $::env(PNR_TRIAL)
}

# shaper_slice floorplan

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/floorplan_steps.tcl

read_verilog $::env(PNR_NETLIST)
link_design shaper_slice
read_sdc $::env(PNR_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops go in first, so the core is sized on the area that is placed
source flow/common/scan_swap.tcl

# Macros by wrapper
set macro_of {}
foreach inst [macro_instances] {
  if {[regexp {^(.+)[./]u_macro$} [$inst getName] -> wrapper]} {
    dict set macro_of $wrapper $inst
  }
}
foreach column $macro_columns {
  foreach wrapper [lindex $column 1] {
    if {![dict exists $macro_of $wrapper]} { error "no macro for $wrapper" }
  }
}

# Core width from the macro row
set row_width 0.0
set pair_count 0
foreach column $macro_columns {
  lassign $column orient wrappers
  set width 0.0
  foreach wrapper $wrappers {
    set width [expr {max($width, [[[dict get $macro_of $wrapper] getMaster] getWidth] / double($dbu))}]
  }
  set row_width [expr {$row_width + $width}]
  if {$orient eq "MY"} { incr pair_count }
}
set row_width [expr {$row_width + $pair_count * $channel_min + ($pair_count - 1) * $back_gap}]
set core_width [snap $row_width $site_width]

# Core height held at the handed-off outline; the scan netlist must fit it, with the macros and the logic band
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_height 0.0
foreach column $macro_columns {
  set height [expr {([llength [lindex $column 1]] - 1) * $column_gap}]
  foreach wrapper [lindex $column 1] {
    set height [expr {$height + [[[dict get $macro_of $wrapper] getMaster] getHeight] / double($dbu)}]
  }
  set macro_height [expr {max($macro_height, $height)}]
}
set core_height [snap $held_core_height $row_height]
if {$core_height < $macro_height + $band_min + $north_strip} {
  error [format "slice: core height %.3f leaves no room for the macros and the logic band" $core_height]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $utilization_max} {
  error [format "slice: cells and macros fill %.1f%% of the core, over the %.0f%% allowed" \
    [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
}
set margin [snap $core_margin $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "slice: die %.3f x %.3f, core %.3f x %.3f, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source flow/common/tracks.tcl

# Macro row along the north edge, pins facing each pair's channel. Their M4
# pins sit on the track grid only if each macro's origin is a multiple of the
# M4 pitch, else the router finds no access to them.
set spare [expr {$core_width - $row_width}]
set channel [expr {$channel_min + $spare / $pair_count}]
set x $margin
set channels {}
set pin_corners {}
set core_top [expr {$margin + $core_height}]
foreach column $macro_columns {
  lassign $column orient wrappers
  set y [expr {floor(($core_top - $north_strip) / $macro_pin_pitch + 1e-6) * $macro_pin_pitch}]
  set width 0.0
  set column_top $y
  foreach wrapper $wrappers {
    set inst [dict get $macro_of $wrapper]
    set master [$inst getMaster]
    if {$y < $column_top} { set y [expr {$y - $column_gap}] }
    set y [expr {$y - [$master getHeight] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set width [expr {max($width, [$master getWidth] / double($dbu))}]
  }
  if {[llength $wrappers] > 1} {
    odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round(($x + $width) * $dbu)}] [expr {round($column_top * $dbu)}]
  }
  if {$orient eq "MY"} { lappend channels [list [expr {$x + $width}] [expr {$x + $width + $channel}] $y $column_top] }
  lappend pin_corners [list [expr {$orient eq "MY" ? $x + $width : $x}] [expr {$orient eq "MY" ? 1 : -1}] $y]
  set x [expr {$x + $width + ($orient eq "MY" ? $channel : $back_gap)}]
}
puts [format "slice: channels %.2f um" $channel]

# The channels hold both macros' pins and the wires out of them: a partial
# blockage keeps the placer from filling them with logic, which else makes
# the global route detour round their mouths.
foreach span $channels {
  lassign $span from to bottom top
  set blockage [odb::dbBlockage_create $block [expr {round($from * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($to * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setMaxDensity [expr {100.0 * $channel_density}]
}

# The read multiplexers, pushed out of the channels, piled up at their
# mouths under the macros' lowest pins and left shorts there that no router
# pass mended; a lighter density below each mouth spreads them.
foreach span [expr {$mouth_density > 0 ? $channels : {}}] {
  lassign $span from to bottom top
  set blockage [odb::dbBlockage_create $block [expr {round(($from - $mouth_overhang) * $dbu)}] \
    [expr {round(($bottom - $mouth_depth) * $dbu)}] [expr {round(($to + $mouth_overhang) * $dbu)}] \
    [expr {round($bottom * $dbu)}]]
  $blockage setMaxDensity [expr {100.0 * $mouth_density}]
}

# Keep-outs and taps
block_short_rows $macro_halo $short_row
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -row_min_width $short_row \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Each column's lowest pins sit at its bottom corner on the pin edge, where the wires out of them turn
# down into the band. Cells placed at those corners, and the ECO's hold buffers among them, left the detailed
# route's markers there; a keep-out across each channel's mouth, under both corners, leaves it to the wires.
# Across the whole mouth, so that no piece of row between two keep-outs is left without a tap. It is made
# after the taps and end caps, which it leaves in place.
foreach {west east} $pin_corners {
  lassign $west west_edge west_side west_bottom
  lassign $east east_edge east_side east_bottom
  if {$west_side != 1 || $east_side != -1} { error "slice: the macro columns do not pair round their channels" }
  set middle [expr {($west_edge + $east_edge) / 2.0}]
  block_around_fixed [expr {$west_edge - $corner_keepout_inside}] [expr {$west_bottom - $corner_keepout_depth}] \
    $middle $west_bottom
  block_around_fixed $middle [expr {$east_bottom - $corner_keepout_depth}] \
    [expr {$east_edge + $corner_keepout_inside}] $east_bottom
}

# Signal pins on the spine-facing edge, centred
set pins [lmap term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  $term getName
}]
set pin_from [expr {$die_width / 2 - $pin_span / 2}]
set pin_to [expr {$die_width / 2 + $pin_span / 2}]
set_io_pin_constraint -pin_names $pins -region $pin_edge:$pin_from-$pin_to
place_pins -hor_layers M4 -ver_layers $pin_layers

# The north strip carries the memories' address and control wires east and west over the macro row, and
# with a full strip of logic its horizontal tracks ran short by two in places; a lighter density there
# leaves room for them. It is made after the pins, which the pin placer would otherwise
# assign anew.
if {$north_strip_density > 0} {
  set blockage [odb::dbBlockage_create $block [expr {round($margin * $dbu)}] \
    [expr {round(($core_top - $north_strip) * $dbu)}] [expr {round(($margin + $core_width) * $dbu)}] \
    [expr {round($core_top * $dbu)}]]
  $blockage setMaxDensity [expr {100.0 * $north_strip_density}]
}

save_stage

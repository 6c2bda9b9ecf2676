# shaper_top floorplan

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/floorplan_steps.tcl

read_verilog $::env(PNR_NETLIST)
link_design shaper_top
read_sdc $::env(PNR_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die from the slice's own size
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
if {$slice_channel > $channel_max} { error "slice channel $slice_channel over $channel_max um" }
set columns [llength [lindex $slice_rows 0 1]]
set die_width [snap [expr {2 * $die_margin + $columns * $slice_width + ($columns - 1) * $slice_channel}] $site_width]
set die_height [snap [expr {2 * $die_margin + 2 * $slice_height + $spine_height}] $row_height]
set spine_bottom [expr {$die_margin + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "top: die %.3f x %.3f, slices %.3f x %.3f, spine %.2f to %.2f" \
  $die_width $die_height $slice_width $slice_height $spine_bottom $spine_top]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source flow/common/tracks.tcl

# Slices: the north row as drawn, the south row mirrored so every slice's pins face the spine
foreach row $slice_rows {
  lassign $row orient names
  set y [expr {$orient eq "R0" ? $spine_top : $die_margin}]
  set x $die_margin
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $slice_width + $slice_channel}]
  }
}

# Keep-outs and taps; the channels between slices are too narrow for rows
block_short_rows $slice_halo $short_row
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -row_min_width $short_row \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Bus register columns in the spine, grouped after the swap that renews the flops
source flow/common/scan_swap.tcl
foreach column $bus_columns {
  lassign $column name pattern share
  set centre [expr {$share * $die_width}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr {round(($centre - $bus_column_width / 2) * $dbu)}] [expr {round(($spine_bottom + $slice_halo) * $dbu)}] \
    [expr {round(($centre + $bus_column_width / 2) * $dbu)}] [expr {round(($spine_top - $slice_halo) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {^S?DF} [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} { error "no registers match $pattern" }
  puts "bus column $name at [format %.1f $centre] um: $members registers"
}

# Pins by edge
foreach group $pin_groups {
  lassign $group edge from to patterns
  set names {}
  foreach pattern $patterns {
    foreach term [$block getBTerms] {
      if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
  }
  if {$from eq "spine"} {
    set span "[expr {$spine_bottom + 0.5}]-[expr {$spine_top - 0.5}]"
  } else {
    set span "[expr {$from * $die_width}]-[expr {$to * $die_width}]"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$span
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 1 -min_distance_in_tracks

# The top's pins are the chip's interface and stay where the hand-off pin file puts them. The pin placer
# above assigns them anew whenever the netlist changes, so every signal pin is moved to its committed
# shape; a port that the file lacks, or a pin left over, stops the stage.
set tech [ord::get_db_tech]
set handle [open $pin_file]
set committed 0
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "pin\t*" $line]} continue
  lassign [split $line \t] name direction layer edge x y x1 y1 x2 y2
  if {$direction eq "inout"} continue
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { error "pin file: no port $name" }
  foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $pin setPlacementStatus PLACED
  incr committed
}
close $handle
set signal_ports [llength [lmap term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set term
}]]
if {$committed != $signal_ports} { error "pin file: $committed pins for $signal_ports signal ports" }
puts "pins: $committed placed from $pin_file"


save_stage

# shaper_top placement: timing-driven global placement, repair, legalization

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/spare_cells.tcl
source flow/common/report_placed.tcl
read_stage

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] dx] / $dbu}]

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# Repeaters come before the timing-driven placement, which would buffer the bus in its own way, and take the
# registers' places from the scan stage's first placement.

# Bus repeaters. The register columns stand half the die apart, so each bit's wire between them gets
# buffers in two repeater columns, and the wires from the west pins and to the east pins one each in a column
# at their middle. Each column is a region as tall as the register columns' own, found by query. Timing repair
# may not remove or resize them.
set spine [lindex [[$block findRegion [lindex $bus_columns 0 0]] getBoundaries] 0]
proc repeater_column {name x} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [expr {round(($x - $::bus_repeater_width / 2) * $::dbu)}] [$::spine yMin] \
    [expr {round(($x + $::bus_repeater_width / 2) * $::dbu)}] [$::spine yMax]
  return [odb::dbGroup_create $region $name]
}
proc add_repeater {group load x y} {
  set buffer [insert_buffer -buffer_cell $::bus_repeater -load_pins $load -location [list $x $y] \
    -buffer_name bus_repeater -net_name bus_repeater_net]
  $group addInst [sta::sta_to_db_inst $buffer]
  lappend ::repeater_cells $buffer
  incr ::repeaters
  return [get_pins -of_objects $buffer -filter "direction == input"]
}
set columns {}
foreach share $bus_repeater_shares {
  lappend columns [list [repeater_column bus_repeaters_$share [expr {$share * $die_width}]] [expr {$share * $die_width}]]
}
set west_x [expr {[lindex $bus_columns 0 2] * $die_width / 2}]
set east_x [expr {(1 + [lindex $bus_columns 1 2]) * $die_width / 2}]
set west [repeater_column bus_repeaters_west $west_x]
set east [repeater_column bus_repeaters_east $east_x]
set repeaters 0
set repeater_cells {}
foreach flop [get_cells {u_bus_stage_2.*}] {
  set load [get_pins -of_objects $flop -filter "direction == input && lib_pin_name == D"]
  set y [lindex [pin_xy $load] 1]
  foreach column [lreverse $columns] {
    set load [add_repeater [lindex $column 0] $load [lindex $column 1] $y]
  }
}
foreach flop [get_cells {u_bus_stage_1.*}] {
  set load [get_pins -of_objects $flop -filter "direction == input && lib_pin_name == D"]
  add_repeater $west $load $west_x [lindex [pin_xy $load] 1]
}
foreach port [get_ports {bus_out_data[*] bus_out_side[*]}] {
  set net [get_nets -of_objects $port]
  lassign [pin_xy [get_pins -of_objects $net -filter "direction == output"]] x y
  set buffer [insert_buffer -buffer_cell $bus_repeater -net [get_full_name $net] -location [list $east_x $y] \
    -buffer_name bus_repeater -net_name bus_repeater_net]
  $east addInst [sta::sta_to_db_inst $buffer]
  lappend repeater_cells $buffer
  incr repeaters
}
set_dont_touch $repeater_cells
puts "bus repeaters: $repeaters"

# scan_en is held by case analysis, which buffer_ports skips, so it gets its port buffer here. The
# timing-driven placement may not buffer it, as its tree is built on the placement's result.
set port_buffer [insert_buffer -net scan_en -buffer_cell $scan_en_root_buffer -buffer_name scan_en_port \
  -net_name scan_en_buffered]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
# The placer times nets but leaves the netlist alone. Its own repair passes, on ideal clocks and early wire
# estimates, kept some 3,000 buffers, and most of them sat on paths that the repair after the tree finds met.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
create_spare_clusters $spare_sites $spare_mix {*}$spare_ties $spare_clock $slice_halo
estimate_parasitics -placement

# Every other switching port gets a buffer of its own, which timing repair may not take away
buffer_ports -inputs -outputs
foreach port [get_ports -filter "direction != inout"] {
  if {[get_name $port] in {sched_clk bus_clk}} continue
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} { set_dont_touch $cell }
  }
}

# scan_en tree by design: leaf buffers each take the scan-enable pins in one small square, and each further
# level the buffers below it in a larger one. Design repair skips the net, which case analysis holds
# constant, and timing repair leaves these nets alone.
proc buffer_by_squares {pins size most cell prefix} {
  set squares {}
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    dict lappend squares [list [expr {int($x / $size)}] [expr {int($y / $size)}]] $pin
  }
  set inputs {}
  set count 0
  dict for {square members} $squares {
    for {set first 0} {$first < [llength $members]} {incr first $most} {
      set group [lrange $members $first [expr {$first + $most - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $group {
        lassign [pin_xy $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $group \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
        -buffer_name $prefix -net_name ${prefix}_net]
      set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
      lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
      incr count
    }
  }
  puts "$prefix: $count buffers"
  return $inputs
}
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
set enables [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]] \
  -filter "direction == input"]
set level 0
set trunks {}
foreach entry $scan_en_levels {
  lassign $entry size most cell
  set enables [buffer_by_squares $enables $size $most $cell scan_en_level$level]
  if {$level >= 2} { lappend trunks {*}$enables }
  incr level
}

# Trunk repeaters, halfway to each far load
set repeated 0
foreach input [concat $trunks [get_pins -of_objects $port_buffer -filter "direction == input"]] {
  set driver [get_pins -of_objects [get_cells -of_objects $input] -filter "direction == output"]
  lassign [pin_xy $driver] x0 y0
  set trunk [get_nets -of_objects $driver]
  unset_dont_touch $trunk
  foreach load [get_pins -of_objects $trunk -filter "direction == input"] {
    lassign [pin_xy $load] x y
    if {abs($x - $x0) + abs($y - $y0) <= $scan_en_trunk_reach} continue
    set repeater [insert_buffer -buffer_cell $scan_en_trunk_buffer -load_pins $load \
      -location [list [expr {($x0 + $x) / 2}] [expr {($y0 + $y) / 2}]] -buffer_name scan_en_trunk \
      -net_name scan_en_trunk_net]
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]
    incr repeated
  }
  set_dont_touch $trunk
}
puts "scan_en trunk repeaters: $repeated"

repair_design_all
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_placed placed
save_stage

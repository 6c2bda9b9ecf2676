# Slice clock pins against the top's registers
#
# The tree builder balances each slice's clock pin by its view's latest
# insertion, which put the slices' registers some 70 ps ahead of the top's at
# SS in the freeze's layout. Port budgets count from the mean arrival of every
# register, so the top's own timing and flat timing then differed at the ports.
# Buffers at each slice's clock pin bring its registers' mean arrival (the
# view's own figure, midway between early and late) up to the mean of the
# top's sched_clk registers, plus a lag. Run after the tree on estimates, and
# again on extracted wires, where the new buffers' short nets go untimed until
# the next extraction.

proc balance_slice_clocks {estimate} {
  set corner [lindex $::corners 0]
  set handle [open $::slice_views/shaper_slice_$corner.clock]
  set slice_arrival [lindex [read $handle] 1]
  close $handle
  set top_arrivals {}
  foreach pin [all_registers -clock [get_clocks sched_clk] -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} continue
    set arrival [rise_arrival $pin $corner]
    if {$arrival ne ""} { lappend top_arrivals $arrival }
  }
  set top_arrival [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach slice [get_cells -filter "ref_name == $::slice_master"] {
    set name [get_full_name $slice]
    set load [get_pins $name/sched_clk]
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set added 0
    while {1} {
      set ahead [expr {$top_arrival + $::slice_clock_lag - [rise_arrival [get_pins $name/sched_clk] $corner] - $slice_arrival}]
      if {$ahead < $::slice_clock_step / 2 || $added >= $::slice_clock_buffers_max} break
      set buffer [insert_buffer -buffer_cell $::slice_clock_buffer -load_pins $load -location $location \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay_net]
      set load [get_pins -of_objects $buffer -filter "direction == input"]
      if {$estimate} { estimate_parasitics -placement }
      incr added
    }
    puts [format "%s: %d clock buffers added, registers %.1f ps ahead of the top's mean plus the lag at %.1f ps" \
      $name $added $ahead $top_arrival]
  }
}

# Hold delay on the north data inputs' own branches
#
# Each desc_in_data bit meets desc_in_valid and the capture enable in one gate ahead of its register. Hold
# repair pads at the register's D pin, which also delays the valid path, the top's worst setup path. The
# data bits take their delay right after their input buffers instead, where setup has hundreds of ps.

# The cell goes before the first pin along the port's worst hold path that the repair may change, so that
# only that branch is slowed
proc branch_pin {path} {
  set block [ord::get_db_block]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![$inst isDoNotTouch]} { return $pin }
  }
  error "no pin to pad on the hold path from [get_full_name [get_property $path startpoint]]"
}

proc pad_port_branches {ports corner target cell most} {
  set added 0
  foreach port [get_ports $ports] {
    for {set step 0} {$step < $most} {incr step} {
      set path [lindex [find_timing_paths -from $port -path_delay min -corner $corner -sort_by_slack] 0]
      if {$path eq "" || [get_property $path slack] >= $target} break
      insert_buffer -buffer_cell $cell -load_pins [branch_pin $path] -buffer_name port_hold -net_name port_hold
      incr added
    }
  }
  puts "port branch delay cells: $added"
  return $added
}

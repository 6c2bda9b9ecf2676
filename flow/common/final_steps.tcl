# Steps of the final stage on the routed, extracted database

# Setup repair that keeps every cell and wire where it is: another Vt of the same cell only. Other changes
# that the repair makes are taken back. Returns the number of cells swapped.
proc repair_setup_in_place {margin} {
  set before [placed_cells]
  repair_timing -setup -setup_margin $margin -sequence vt_swap -skip_last_gasp
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set back 0
  dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "in-place repair removed $name" }
    set old [lindex $entry 0]
    set now [[$inst getMaster] getName]
    if {$now eq $old} continue
    if {[footprint $now] eq [footprint $old] && [$inst getLocation] eq [lindex $entry 1]} {
      incr swapped
      continue
    }
    $inst swapMaster [$db findMaster $old]
    incr back
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { incr added }
  }
  if {$added} { error "in-place repair added $added cells" }
  puts "in-place setup repair: $swapped cells to another Vt, $back other changes taken back"
  return $swapped
}

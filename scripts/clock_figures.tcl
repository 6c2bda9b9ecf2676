# Clock insertion delay and skew of a database with a built tree, per clock and corner

set level $::env(FIGURE_LEVEL)
set result $::env(FIGURE_RESULT)
set corners {SS FF}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set largest_leaf 100

proc fail {message} {
  puts "clock figures $::level: FAIL $message"
  exit 1
}

proc need {path} {
  if {$path eq "" || ![file readable $path]} { fail "missing input: '$path'" }
  return $path
}

# Libraries per corner, the slice's views at the top
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner [need $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty -corner $corner [need $lib_dir/$macro.lib]
  }
  if {$level eq "shaper_top"} {
    read_liberty -corner $corner [need $::env(FIGURE_VIEWS)/shaper_slice_$corner.lib]
  }
}

read_db [need $::env(FIGURE_DB)]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [need $::env(FIGURE_SDC)]
set_propagated_clock [all_clocks]

# Parasitics: signoff's SPEF where given, else extracted from the wires, else estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(FIGURE_SPEF_SS)] && $::env(FIGURE_SPEF_SS) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [need $::env(FIGURE_SPEF_$corner)]
  }
  set basis spef
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set basis extracted
} else {
  estimate_parasitics -placement
  set basis placement
}

set out [open $result w]
puts $out [join {level corner clock sinks insertion_min_ps insertion_mean_ps insertion_max_ps skew_ps basis} "\t"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [lindex [$clock waveform] 0]

  # Register clock pins, macros and hardened blocks aside
  set sinks {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend sinks $pin
  }
  if {![llength $sinks]} { fail "$name reaches no register" }

  # A built tree marks its nets as clock nets and leaves none with hundreds of register clock pins
  set block [ord::get_db_block]
  set fanout {}
  set untreed 0
  foreach pin $sinks {
    set net_name [get_full_name [get_nets -of_objects $pin]]
    dict incr fanout $net_name
    if {[dict get $fanout $net_name] == 1 && [[$block findNet $net_name] getSigType] ne "CLOCK"} {
      incr untreed
    }
  }
  if {$untreed} { fail "$name has no built clock tree: $untreed of its leaf nets are not clock nets" }
  lassign [lrange [lsort -stride 2 -index 1 -integer -decreasing $fanout] 0 1] widest_net widest
  if {$widest > $largest_leaf} {
    fail "$name has no built clock tree: net $widest_net drives $widest register clock pins"
  }

  foreach corner $corners {
    set arrivals {}
    set head "($name ^) r "
    foreach pin $sinks {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "can't read the arrival at [get_full_name $pin]: [string trim $text]"
      }
      lappend arrivals [expr {($early + $late) / 2.0 - $rise}]
    }
    set sorted [lsort -real $arrivals]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $out [join [list $level $corner $name [llength $sinks] [format %.1f $low] [format %.1f $mean] \
      [format %.1f $high] [format %.1f [expr {$high - $low}]] $basis] "\t"]
    puts [format "  %-9s %s %6d sinks, insertion %.1f / %.1f / %.1f ps, skew %.1f ps (%s)" \
      $name $corner [llength $sinks] $low $mean $high [expr {$high - $low}] $basis]
  }
}
close $out
puts "clock figures $level: done"

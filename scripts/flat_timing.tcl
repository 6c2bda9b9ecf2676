# Flat timing of shaper_top with every slice copy as its own netlist, one corner and mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set result $::env(FLAT_RESULT)
set estimate [expr {$::env(FLAT_ESTIMATE) eq "1"}]
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

proc fail {message} {
  puts "flat timing $::corner $::mode: FAIL $message"
  exit 1
}

proc need {path} {
  if {$path eq "" || ![file readable $path]} { fail "missing input: '$path'" }
  return $path
}

set top_netlist [need $::env(FLAT_TOP_NETLIST)]
set slice_netlist [need $::env(FLAT_SLICE_NETLIST)]
if {!$estimate} {
  set top_spef [need $::env(FLAT_TOP_SPEF)]
  set slice_spef [need $::env(FLAT_SLICE_SPEF)]
}

# Libraries
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty [need $library]
}

# Netlists: the slice's module serves all six copies
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design shaper_top]} { fail "shaper_top does not link" }
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {![llength $instance] || [get_property $instance ref_name] ne "shaper_slice"} {
    fail "$slice is not a copy of shaper_slice"
  }
  if {![llength [get_cells -quiet $slice/*]]} { fail "$slice has no cells: the slice netlist was not linked" }
}

# Parasitics: the top's, then the slice's once for each copy
if {!$estimate} {
  if {![read_spef $top_spef]} { fail "can't read $top_spef" }
  foreach slice $slices {
    if {![read_spef -path $slice $slice_spef]} { fail "can't read $slice_spef for $slice" }
  }
  # Drivers without a load (unused sum outputs, tie cells) carry no parasitics, which is right
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "can't read the annotation report" }
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { fail "can't find the driver $name of the annotation report" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} { lappend unannotated $name }
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets carry no parasitics, [lrange $unannotated 0 4] first"
  }
}

# Constraints of the top, as signoff reads them
set ::env(SIGNOFF_MODE) $mode
if {!$estimate} { set ::clock_tree_built 1 }
read_sdc [need $::env(FLAT_SDC)]
if {!$estimate} { set_propagated_clock [all_clocks] }

# Slack per clock: worst and total negative, over every endpoint that the clock captures
proc group_slack {group delay} {
  set worst_path [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1]
  if {![llength $worst_path]} { return {} }
  set worst [get_property [lindex $worst_path 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $group -path_delay $delay -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [list $worst $total $failing]
}

set out [open $result w]
puts $out [join {corner mode group check wns_ps tns_ps failing basis} "\t"]
set basis [expr {$estimate ? "estimate" : "final"}]
set negative 0
set groups [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach group $groups {
  foreach {check delay} {setup max hold min} {
    set figures [group_slack $group $delay]
    if {![llength $figures]} { fail "no timed endpoint for $group $check" }
    lassign $figures worst total failing
    puts $out [join [list $corner $mode $group $check [format %.1f $worst] [format %.1f $total] $failing $basis] "\t"]
    puts [format "  %-9s %-5s WNS %8.1f ps  TNS %10.1f ps  %d endpoints failing" $group $check $worst $total $failing]
    if {$worst < 0} { incr negative }
  }
}
close $out

if {$estimate} {
  puts "flat timing $corner $mode: ESTIMATE with ideal clocks and no parasitics, not judged"
} elseif {$negative} {
  puts "flat timing $corner $mode: FAIL negative slack"
  exit 1
} else {
  puts "flat timing $corner $mode: PASS"
}

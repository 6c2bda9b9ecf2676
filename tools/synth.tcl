# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT FILE_LIST [SLICE_LIB]

lassign $argv level out file_list slice_lib
if {$level ni {shaper_slice shaper_top} || $out eq "" || $file_list eq ""} {
  error "usage: gatesyn tools/synth.tcl shaper_slice|shaper_top OUT FILE_LIST \[SLICE_LIB\]"
}
set project [file normalize [file join [file dirname [info script]] ..]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count 4

# Libraries
# LVT comes first: it sets the units and gives every flop and clock gate. SLVT adds logic only.
set libraries {}
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib
               INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz
               OA_SLVT_SS_nldm_211120.lib.gz} {
  lappend libraries $lib_dir/asap7sc7p5t_$group
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  lappend libraries $lib_dir/$macro.lib
}
if {$slice_lib ne ""} {
  lappend libraries $slice_lib
}
read_liberty $libraries

# Cells kept out
# The layout flow swaps every flop for its SDFH twin, so only flops with a scan twin may be used. Clock gates
# come from the wrapper's instance, which stays as placed, and in the slice also from the gating below.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# The coming kit update bans SLVT cells of the smallest drive of each function, and AND-OR-invert or
# OR-AND-invert cells of five inputs or more. A function is the name before the drive, and all buffers and
# all inverters count as one function each.
proc drive_of {name} {
  regexp {^(.*?)x(\d*)p?(\d*)[a-zA-Z]*_ASAP7_75t_S?L$} $name -> stem whole fraction
  if {$whole eq ""} { set whole 0 }
  if {$fraction eq ""} { set fraction 0 }
  return [list $stem [expr {double("$whole.$fraction")}]]
}
set smallest {}
foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
  set name [get_name $cell]
  lassign [drive_of $name] stem drive
  set functions [list $stem]
  if {[get_property $cell is_buffer]} { lappend functions buffer }
  if {[get_property $cell is_inverter]} { lappend functions inverter }
  foreach function $functions {
    if {![dict exists $smallest $function] || $drive < [lindex [dict get $smallest $function] 0]} {
      dict set smallest $function [list $drive $name]
    } elseif {$drive == [lindex [dict get $smallest $function] 0]} {
      dict lappend smallest $function $name
    }
  }
}
set kit_update {}
dict for {function entry} $smallest {
  foreach name [lrange $entry 1 end] { lappend kit_update $name }
}
foreach cell [get_lib_cells */*_ASAP7_75t_*] {
  set name [get_name $cell]
  if {[regexp {^(A[0-9A]*O[0-9O]*I|O[0-9O]*A[0-9A]*I|AOI[0-9]+|OAI[0-9]+)x} $name -> stem]} {
    set inputs 0
    foreach digit [split [regsub -all {[^0-9]} $stem ""] ""] { incr inputs $digit }
    if {$inputs >= 5} { lappend kit_update $name }
  }
}
set kit_update [lsort -unique $kit_update]
set_dont_use [concat $barred $kit_update]
set gate_cell ICGx2_ASAP7_75t_L
set_dont_use -unless_named $gate_cell
set handle [open $out/kit_update_cells.txt w]
puts $handle [join $kit_update \n]
close $handle

# Design
# The sources are copied first, so that the netlist and the reference come from the same text while the RTL
# is being edited.
set sources $out/sources
file delete -force $sources
set files {}
set handle [open $file_list r]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  set copy [file join $sources [file tail $line]]
  if {[file exists $copy]} { error "two sources named [file tail $line]" }
  file mkdir $sources
  file copy [file join $project $line] $copy
  lappend files $copy
}
close $handle
set handle [open $out/sources.f w]
puts $handle [join $files \n]
close $handle
if {$level eq "shaper_top" && $slice_lib eq ""} {
  read_rtl -top $level -blackbox shaper_slice $files
} else {
  read_rtl -top $level $files
}

set_reset_inputs [expr {$level eq "shaper_top" ? "sched_rst_n" : "rst_n"}]

# Registers pair by name with the RTL's, so that sign-off's register check finds them. In the slice, those
# that are constant or equal to another from reset on go too, which its rtl check follows; the top keeps
# every one.
set_register_policy keep
if {$level eq "shaper_top"} {
  set_keep_registers
}
set_design_rules -same_polarity

# Constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $project/constraints/$level.sdc
# Synthesis keeps no margin of its own for what layout loses: the clock tree's skew and the wires' detours.
# The slice's failing paths lost 57 ps to skew on average in its layout, so its synthesis times every path
# with a late derate 5% above the constraints' (SYNTH_LATE_DERATE). The top met its clocks without it.
if {$level eq "shaper_slice"} {
  set late_derate [expr {[info exists ::env(SYNTH_LATE_DERATE)] ? $::env(SYNTH_LATE_DERATE) : 1.10}]
  set_timing_derate -late $late_derate -cell_delay
  set_timing_derate -late $late_derate -net_delay
}

# The clock gate is an instance of the wrapper; keep it also where its enable is constant.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Clock gating of the slice
# Registers that hold their value get an inferred gate in place of a hold multiplexer, also behind a
# wrapper's gate. Their SE comes out tied low, and the layout's scan swap connects it to scan_en.
if {$level eq "shaper_slice"} {
  set_clock_gating -cells $gate_cell
}

synthesize -effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}] -stages $out/stages

# Netlist and reports
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_checks -path_count 100000 -format end > $out/synth_endpoints.txt
report_check_types > $out/synth_electrical.txt

# Counts and Vt share
set counts [dict create all 0 buffers 0 inverters 0 ties 0 flops 0 gates 0 macros 0 slvt 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || ![string match *_ASAP7_75t_* $master]} {
    dict incr counts macros
    continue
  }
  dict incr counts all
  if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
  if {[get_property $cell is_buffer]} { dict incr counts buffers }
  if {[get_property $cell is_inverter]} { dict incr counts inverters }
  if {[string match TIE* $master]} { dict incr counts ties }
  if {[string match DFF* $master]} { dict incr counts flops }
  if {[string match ICG* $master]} { dict incr counts gates }
}
set all [dict get $counts all]
set logic [expr {$all - [dict get $counts buffers] - [dict get $counts ties]}]
set share [expr {$all ? 100.0 * [dict get $counts slvt] / $all : 0.0}]
set handle [open $out/synth_summary.txt w]
puts $handle "level         $level"
puts $handle "cells         $all"
puts $handle "logic_cells   $logic"
foreach key {buffers inverters ties flops gates macros slvt} {
  puts $handle [format "%-13s %d" $key [dict get $counts $key]]
}
puts $handle [format "slvt_share    %.1f%%" $share]
puts $handle [format "worst_slack   %.1f ps (ideal clock, unbuffered wires)" [worst_slack -max]]
set estimate_slack {}
set handle_estimate [open $out/synth_estimate.txt r]
foreach {match slack} [regexp -all -inline {, slack (-?[0-9.]+)} [read $handle_estimate]] {
  lappend estimate_slack $slack
}
close $handle_estimate
if {[llength $estimate_slack]} {
  puts $handle [format "layout_slack  %.1f ps (estimate of the layout)" [tcl::mathfunc::min {*}$estimate_slack]]
}
# Before the slice's Liberty exists, its pins carry guessed times, so the top's own paths are shown apart.
if {$level eq "shaper_top" && $slice_lib eq ""} {
  set own {}
  set handle_estimate [open $out/synth_estimate.txt r]
  foreach {match path slack} [regexp -all -inline {Path from ([^\n]*), slack (-?[0-9.]+)} [read $handle_estimate]] {
    if {![string match *u_slice_* $path]} { lappend own $slack }
  }
  close $handle_estimate
  if {[llength $own]} {
    puts $handle [format "own_slack     %.1f ps (estimate, paths clear of the slices)" [tcl::mathfunc::min {*}$own]]
  }
}
close $handle

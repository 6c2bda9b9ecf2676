# Slew and slack per pin, as the flow or sign-off sets up its timer, to size the flow's margins (a measurement, not a sign-off check)

proc fail {message} {
  puts "margin probe: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc need {path} {
  if {$path eq "" || ![file readable $path]} { fail "missing input: '$path'" }
  return $path
}

set level [setting PROBE_LEVEL]
set database [need [setting PROBE_DB]]
set corner [setting PROBE_CORNER]
set libraries [setting PROBE_LIBS]
set wires [setting PROBE_WIRES]
set mode [setting PROBE_MODE func]
set result [file normalize [setting PROBE_RESULT]]
set work [file dirname $result]
file mkdir $work
set_thread_count [setting PROBE_THREADS 2]

# Flow timer: the stage scripts' own setup, one corner a session
# PROBE_FLOW names the tree whose flow scripts made the database, as the working tree may have moved on
if {$libraries eq "flow"} {
  cd [setting PROBE_FLOW [pwd]]
  set ::env(PNR_IN) $database
  set ::env(PNR_SDC) [need [setting PROBE_SDC constraints/$level.sdc]]
  set ::env(PNR_OUT) $work/[file rootname [file tail $result]]
  set ::env(PNR_REPORTS) $work
  set ::env(PNR_THREADS) [setting PROBE_THREADS 2]
  set ::env(SIGNOFF_MODE) $mode
  source flow/[string map {shaper_ {}} $level]/settings.tcl
  set corners [list $corner]
  source flow/common/kit.tcl
  source flow/common/stage.tcl
  if {[info exists ::env(KIT_UPDATE)] && $::env(KIT_UPDATE) ne ""} {
    source flow/common/eco_steps.tcl
    source flow/common/kit_update.tcl
  }
  read_stage 1

  switch -- $wires {
    extract { extract_for_timing $::env(PNR_OUT).spef }
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    default { read_spef -corner $corner [need $wires] }
  }
} elseif {$libraries eq "signoff"} {
  # Sign-off's timer: its Liberty list, SDC files and mode variables, read from its own script of this
  # corner and mode. The SPEF goes in before and after the SDC, as there.
  set script [need [setting PROBE_SIGNOFF_STA]]
  namespace eval ::so {}
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(libs|sdc|vars|helper) } $line]} { eval $line }
  }
  close $handle
  foreach name {libs sdc vars helper} {
    if {![info exists ::so::$name]} { fail "$script gives no ::so::$name" }
  }
  foreach lib $::so::libs { read_liberty [need $lib] }
  read_db $database
  set spef [expr {$wires eq "none" ? "" : [need $wires]}]
  if {$spef ne ""} { read_spef $spef }
  source $::so::helper
  set ::clock_tree_built 1

  # A latency on a pin is a request to the tree builder, and sign-off drops it
  if {[info commands ::sta::set_clock_latency_cmd] ne ""} {
    rename ::sta::set_clock_latency_cmd ::sta::pin_clock_latency_cmd
    proc ::sta::set_clock_latency_cmd {clock pin args} {
      if {$pin eq "NULL"} { pin_clock_latency_cmd $clock $pin {*}$args }
    }
  }
  dict for {name value} $::so::vars {
    set ::$name $value
    set ::env($name) $value
  }
  foreach file $::so::sdc { source $file }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  if {$spef ne ""} { read_spef $spef }
} else {
  fail "PROBE_LIBS is '$libraries', not flow or signoff"
}

# PROBE_CASE=free lifts the mode's case analysis on scan_en, so that its tree is timed as data
if {[setting PROBE_CASE sdc] eq "free"} {
  unset_case_analysis [get_ports scan_en]
}

# Every pin's worst slew, then every endpoint's worst slack
set_cmd_units -time ps -capacitance fF
sta::worst_slack_cmd max
set out [open $result w]
puts $out "kind\tname\tvalue_ps\tloads_or_start\tconstant"
set count 0
foreach pin [get_pins -hierarchical *] {
  set slew -1
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew $edge max])}]
    }
  }
  if {$slew < 0} continue
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  puts $out [format "slew\t%s\t%.2f\t%d\t%s" [get_full_name $pin] [expr {$slew * 1e12}] $loads \
    [sta::pin_sim_logic_value $pin]]
  incr count
}
if {!$count} { fail "no pin slews" }

foreach {side word} {min hold max setup} {
  set ends 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set slack [$end slack]
    if {abs($slack) > 1e-3} continue
    puts $out [format "%s\t%s\t%.2f\t%s" $word [get_full_name [$end pin]] [expr {$slack * 1e12}] \
      [get_full_name [get_property $end startpoint]]]
    incr ends
  }
  if {!$ends} { fail "no $word endpoints" }
}
close $out

# Drive chain of named pins back to a port, with slews and net sizes
foreach name [setting PROBE_TRACE none] {
  if {$name eq "none"} break
  set pin [get_pins -quiet $name]
  while {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
    set slews [lmap vertex [$pin vertices] { format %.2f [expr {[$vertex slew rise max] * 1e12}] }]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
    puts "trace [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] slew $slews loads $loads\
      constant [sta::pin_sim_logic_value $pin]"
    if {$driver eq "" || [llength $driver] != 1} break
    set slews [lmap vertex [$driver vertices] { format %.2f [expr {[$vertex slew rise max] * 1e12}] }]
    puts "trace  driver [get_full_name $driver] slew $slews"
    set pin [lindex [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
  }
}
puts "margin probe: $level $corner $libraries $wires $mode, $count pins, written to $result"

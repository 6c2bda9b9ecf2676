# ASAP7 kit: LEF, Liberty by corner, wire values, cells kept out

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set vts {L R SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}

# Liberty per corner
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach lib [lsearch -all -inline -glob $extra_libs *_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}

# Cells banned by the coming kit update. Fill, decap and tap cells have no
# drive strength and stay allowed.
set banned {}
foreach cell [get_lib_cells *_ASAP7_75t_SL] {
  set name [get_name $cell]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {![regexp {^(.+)x(p?[0-9]+(p[0-9]+)?)_ASAP7_75t_SL$} $name -> stem drive]} continue
  set strength [string map {p .} $drive]
  if {[string index $strength 0] eq "."} { set strength 0$strength }
  if {![dict exists $banned $stem] || $strength < [lindex [dict get $banned $stem] 0]} {
    dict set banned $stem [list $strength $name]
  }
}
set kit_update_cells [lmap {stem entry} $banned { lindex $entry 1 }]
foreach cell [get_lib_cells {AOI* OAI*}] {
  set inputs [get_lib_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] >= 5} { lappend kit_update_cells [get_name $cell] }
}
set kit_update_cells [lsort -unique $kit_update_cells]
set dont_use [concat $kit_update_cells SDF* ICG* DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R]
set_dont_use $dont_use

# Scan flops that a level's repairs may size or take in SLVT (settings: sized_flops)
if {[info exists sized_flops] && [llength $sized_flops]} {
  unset_dont_use [get_lib_cells $sized_flops]
}

# Hold repair may also take the kit's delay cells, as one of them gives the delay of a string of buffers.
# Other repairs keep off them.
proc repair_hold {margin args} {
  set cells [get_lib_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $cells
}

# Kit-update cells in the design, for the stage reports
proc kit_update_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::kit_update_cells} { lappend found [$inst getName] }
  }
  return $found
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
  use_extraction_rules $::platform/rcx_patterns.rules
  # Clock nets estimated on M5, as the tree is routed there
  set_wire_rc -clock -layer M5
}

# Extraction for timing. The technology LEF gives the cut layers no
# resistance, so they take the platform's RC table values (kOhm there, ohm
# here), and M8 and M9 the extraction rules' sheet values. The one set of
# rules serves every corner.
proc extract_for_timing {spef} {
  set tech [ord::get_db_tech]
  foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $via] setResistance $ohms
  }
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

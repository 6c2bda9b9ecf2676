# Swap plain flops for their scan twins
#
# The swap keeps each flop's name, place and nets. DFFHQN and SDFH both hold
# D and drive QN = !D, so those map one to one; the Q-output DFFHQx4 gets an
# inverter on D, which makes SDFHx4's QN equal the old Q. SE goes to scan_en,
# SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set inverter [$db findMaster INVx2_ASAP7_75t_L]

set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge inverted drive suffix]} {
    if {[string match DFF* $master_name]} { lappend skipped [$inst getName] }
    continue
  }
  set name [$inst getName]
  set keep_plain 0
  foreach pattern $scan_skip {
    if {[string match $pattern $name]} { set keep_plain 1 }
  }
  if {$keep_plain} {
    lappend skipped $name
    continue
  }
  # A banned twin (SLVT at its smallest drive) is taken in LVT instead
  set scan_name SDF${edge}x${drive}_$suffix
  if {$scan_name in $::kit_update_cells} { set scan_name SDF${edge}x${drive}_ASAP7_75t_L }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    lappend skipped $name
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm SE] connect $scan_en

  if {$inverted eq "N"} {
    [$flop findITerm D] connect [dict get $nets D]
    if {[dict exists $nets QN]} { [$flop findITerm QN] connect [dict get $nets QN] }
  } else {
    set d_bar [odb::dbNet_create $block ${name}_d_bar]
    set flip [odb::dbInst_create $block $inverter ${name}_d_flip]
    $flip setLocation {*}$location
    $flip setPlacementStatus $status
    [$flip findITerm A] connect [dict get $nets D]
    [$flip findITerm Y] connect $d_bar
    [$flop findITerm D] connect $d_bar
    if {[dict exists $nets Q]} { [$flop findITerm QN] connect [dict get $nets Q] }
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $skipped] left as they are"
foreach name $skipped {
  puts "  not a scan flop: $name"
}

# Test enable of the clock gates
# Gates that synthesis infers come with SE tied low, so their registers would get no clock in shift. Each
# gate's SE goes to scan_en, as in the wrapper, and a tie left with no load goes.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_en} continue
  if {$net ne "NULL"} {
    $enable disconnect
    dict set ties [$net getName] $net
  }
  $enable connect $scan_en
  incr opened
}
dict for {name net} $ties {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach driver $drivers { odb::dbInst_destroy $driver }
  odb::dbNet_destroy $net
}
puts "scan swap: $opened clock gates take their test enable from scan_en"

# Stitch scan chains by location
#
# Flops are taken per clock, ordered along a serpentine through vertical
# strips, and cut into equal chains, so each chain covers one compact area.
# Every chain inverts at each flop (SDFH has QN only), which the pattern
# generator has to know.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $port connect $net
  }
  return $net
}

set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict lappend flops_of [clock_source [$inst findITerm CLK]] $inst
}

foreach group $scan_groups {
  lassign $group clock count first
  if {![dict exists $flops_of $clock]} { error "no scan flops on $clock" }
  set ranked {}
  foreach inst [dict get $flops_of $clock] {
    lassign [$inst getLocation] x y
    set strip [expr {$x / $band}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend ranked [list $strip $along $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }]
  set total [llength $ordered]
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $scan_max_length} { error "$clock: $total flops need chains of $length, over $scan_max_length" }

  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set feed [port_net "scan_in\[$index\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $feed
      set feed [[$inst findITerm QN] getNet]
      if {$feed eq "NULL"} {
        set feed [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $feed
      }
    }

    # The RTL ties scan outputs low: drop the tie and take the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      if {![llength [$tied getBTerms]]} {
        set loads 0
        foreach iterm [$tied getITerms] {
          if {![$iterm isOutputSignal]} { incr loads }
        }
        if {!$loads} {
          foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
          odb::dbNet_destroy $tied
        }
      }
    }
    $port connect $feed
    puts "scan chain $index: $clock, [llength $members] flops"
  }
}

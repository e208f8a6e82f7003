# ECO scan swap and stitch

source [file dirname [info script]]/eco1_common.tcl
eco_read eco1_2_patch
set db [ord::get_db]
set block [ord::get_db_block]

# Swap each new DFFHQN for the SDFH of its size and threshold, as the
# floorplan step did for 1.0, keeping its name and place
set flops {}
foreach inst [eco_cells] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  regsub {^DFFHQN(x[0-9]+)_} [[$inst getMaster] getName] {SDFH\1_} scan_name
  set master [$db findMaster $scan_name]
  if {$master eq "NULL"} {
    error "eco: no scan twin $scan_name for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  eco_mark $flop
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  lappend flops $flop
}
global_connect
puts "eco: [llength $flops] new flops swapped to SDFH"

# Index the chained flops of 1.0 by the net at the top of their clock tree
set chained {}
foreach inst [$block getInsts] {
  if {[eco_cell $inst] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si [[$inst findITerm SI] getNet]
  if {$si eq "NULL"} {
    continue
  }
  dict lappend chained [[clock_root [[$inst findITerm CLK] getNet]] getName] $inst
}

# Join each new flop to the scan_en leaf of the nearest flop of 1.0, and
# insert it in the chain just ahead of the nearest flop under the same clock
# root, so that the chain keeps to one clock domain and mostly to one leaf
foreach flop $flops {
  set here [centre $flop]
  set root [[clock_root [[$flop findITerm CLK] getNet]] getName]
  if {![dict exists $chained $root]} {
    error "eco: no chained flop is clocked from $root, as [$flop getName] is"
  }
  set best ""
  set best_distance Inf
  foreach other [dict get $chained $root] {
    set gap [distance $here [centre $other]]
    if {$gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  connect_held [$flop findITerm SE] [[$best findITerm SE] getNet]
  set previous [[$best findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  [$best findITerm SI] disconnect
  connect_held [$flop findITerm SI] $previous
  [$best findITerm SI] connect $output
  dict lappend chained $root $flop
  puts [format "eco: %s on %s, ahead of %s (%.1f um), SE on %s" [$flop getName] $root [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] [[[$flop findITerm SE] getNet] getName]]
}
eco_write eco1_3_scan

# ECO routing of the changed nets

source [file dirname [info script]]/eco1_common.tcl
eco_read eco1_6_repair
set block [ord::get_db_block]
read_snapshot $::eco_results/eco1_base.txt base_cells base_nets

# Find the nets that are new, that gained or lost a pin, or that reach a cell
# that is new, resized or moved since 1.0
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists base_cells($name)] || $base_cells($name) ne $now} {
    dict set changed_cells $name 1
  }
}
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {list PIN [$bterm getName]}]
  set pins [lsort $pins]
  set moved 0
  foreach pin $pins {
    if {[dict exists $changed_cells [lindex $pin 0]]} {
      set moved 1
      break
    }
  }
  if {$moved || ![info exists base_nets($name)] || $base_nets($name) ne $pins} {
    lappend changed $net
  }
}
puts "eco: [dict size $changed_cells] cells new, resized or moved, [llength $changed] nets to route"
set out [open $::eco_results/eco1_nets.txt w]
foreach net $changed {
  puts $out [$net getName]
}
close $out

# Drop the wires of the changed nets, and take one pin off and on again, so
# that the incremental global router routes each of them anew
global_route -start_incremental
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $held
  }
}
global_route -end_incremental

# Route in detail, and check the antennas of the new wires
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1
check_antennas
eco_write eco1_7_route

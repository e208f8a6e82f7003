# ECO timing repair

source [file dirname [info script]]/eco1_common.tcl
eco_read eco1_5_place
set block [ord::get_db_block]
estimate_parasitics -placement

puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Free the ECO's own cells and nothing else. A resized cell of 1.0 could
# move in the legalization, and every cell of 1.0 keeps its place. Only the
# nets that ECO cells drive may take buffers, so no pin of 1.0 moves to
# another net.
set free [dict create]
foreach inst [eco_cells] {
  dict set free [$inst getName] $inst
}
set held_cells {}
set held_nets {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {[$net isDoNotTouch] || [$net isSpecial] || $driver ne "" && [eco_cell [$driver getInst]]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "eco: repair may touch [dict size $free] cells, [llength [eco_cells]] of them the ECO's own"

# Repair setup, then hold, with the flow's cell choice
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Name and mark the cells that repair added, and list every cell it touched
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    $inst rename $::eco_prefix$name
    eco_mark $inst
    lappend touched [list added [$inst getName] [[$inst getMaster] getName]]
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend touched [list resized $name "[dict get $masters $name] -> [[$inst getMaster] getName]"]
  }
}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "" && [eco_cell [$driver getInst]] && ![string match $::eco_prefix* [$net getName]]
      && [llength [$net getBTerms]] == 0} {
    $net rename $::eco_prefix[$net getName]
  }
}
set out [open $::eco_results/eco1_repair.txt w]
foreach entry $touched {
  puts $out [join $entry "  "]
}
close $out
puts "eco: repair added [llength [lsearch -all -index 0 $touched added]] cells and resized\
  [llength [lsearch -all -index 0 $touched resized]], list in eco1_repair.txt"

# Legalize the added and resized cells
set moving [eco_cells]
foreach entry [lsearch -all -inline -index 0 $touched resized] {
  lappend moving [$block findInst [lindex $entry 1]]
}
place_only $moving
check_placement -verbose

estimate_parasitics -placement
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_write eco1_6_repair

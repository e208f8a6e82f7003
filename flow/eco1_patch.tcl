# ECO patch and sweep

source [file dirname [info script]]/eco1_common.tcl
eco_read eco1_1_clean
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply the generated patch
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
source $::env(ECO_PATCH)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    eco_mark $inst
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added, [expr {[dict size $before] + [llength $added] - [llength [$block getInsts]]}] removed"

# Put each new cell at the centroid of the placed cells on its nets. Clock,
# scan enable and power nets are left out, and cells that see only other new
# cells take their place in a later pass.
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
        || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lappend points [centre $cell]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

set core [$block getCoreArea]
set waiting $added
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
  set later {}
  set placed {}
  foreach inst $waiting {
    set points [neighbours $inst]
    if {[llength $points] == 0} {
      lappend later $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lappend placed [list $inst $x $y]
  }
  foreach entry $placed {
    lassign $entry inst x y
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set waiting $later
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells have no placed neighbour, first [[lindex $waiting 0] getName]"
}
puts "eco: [llength $added] new cells at the centroids of their nets"
eco_write eco1_2_patch

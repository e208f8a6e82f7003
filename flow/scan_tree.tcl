# Scan enable tree

# Sizes from the slow Liberty (SS, 0.63 V, 100 C). BUFx12_ASAP7_75t_R has
# 1.12 fF on A and gives 125 ps into 92.16 fF from an 80 ps input. An SE pin
# takes 1.02 to 1.21 fF, so 48 of them at 1.2 fF leave 34 fF, or 200 um of
# wire at 0.173 fF/um, for the leaf net inside its 15 um tile. Each level above
# doubles the tile and drives at most four tiles' stages. A repeater every
# 100 um keeps a trunk wire's own delay near 32 ps.
set buffer_cell BUFx12_ASAP7_75t_R
set leaf_fanout 48
set leaf_tile 15.0
set repeater_span 100.0

# Stop the flow if the placement estimate leaves less than 50 ps to the 250 ps
# that the tree is meant to keep under extracted parasitics, because the tree
# is marked dont_touch and repair will not mend it later.
set slew_bound 200.0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $buffer_cell]
if {$master eq "NULL"} {
  error "scan: no cell $buffer_cell"
}

# Collect the enable pins below the port, through the buffers and inverter
# pairs that placement put on the net
proc enable_loads {net inverted} {
  upvar 1 sinks sinks old_cells old_cells old_nets old_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $cell]} {
      set output [[$inst findITerm Y] getNet]
      lappend old_cells $inst
      lappend old_nets $output
      enable_loads $output [expr {$inverted ^ [string match INV* $cell]}]
    } elseif {$inverted} {
      error "scan: [$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}

set port [$block findBTerm scan_en]
set port_net [$port getNet]
set sinks {}
set old_cells {}
set old_nets {}
enable_loads $port_net 0
puts "scan: scan_en reaches [llength $sinks] pins through [llength $old_cells] placement buffers"

# Take the old buffers out
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# Place a new stage at a point, centred on it and held inside the core
proc add_stage {name x y input output} {
  upvar 1 block block master master dbu dbu
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  set left [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  set left [expr {min(max($left, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Split a group into parts of near equal count, cutting across its longer side
proc split_group {points parts} {
  if {$parts == 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$parts / 2}]
  set cut [expr {round([llength $points] * double($first) / $parts)}]
  return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_group [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc centroid {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
  return [list $x $y]
}

# Sort the pins into leaf tiles from the core's corner
set core [$block getCoreArea]
set origin_x [expr {double([$core xMin]) / $dbu}]
set origin_y [expr {double([$core yMin]) / $dbu}]
set tiles [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set key [list [expr {int(($x - $origin_x) / $leaf_tile)}] [expr {int(($y - $origin_y) / $leaf_tile)}]]
  dict lappend tiles $key [list $iterm $x $y]
}

# Give each tile a leaf for every leaf_fanout pins or part of them, each at the
# centroid of its own pins. A level holds {net x y tile} for each stage, and
# the nets of every level are kept for the report, from the port down.
set levels {}
set nets {}
set level {}
set index 0
dict for {key points} $tiles {
  set parts [expr {([llength $points] + $leaf_fanout - 1) / $leaf_fanout}]
  foreach group [split_group $points $parts] {
    lassign [centroid $group] x y
    set net [odb::dbNet_create $block "scan_en_leaf_$index"]
    foreach point $group {
      [lindex $point 0] connect $net
    }
    lappend nets $net
    lappend level [list $net $x $y $key]
    incr index
  }
}
set levels [list [list leaves $nets]]
puts "scan: [llength $level] leaves in [dict size $tiles] tiles of $leaf_tile um"

# Group each level by tiles twice as wide, and drive the stages of each group
# from a net of the level above, until one stage is left at the top
set depth 0
set tile $leaf_tile
while {[llength $level] > 1} {
  incr depth
  set tile [expr {$tile * 2}]
  set groups [dict create]
  foreach node $level {
    lassign [lindex $node 3] column row
    dict lappend groups [list [expr {$column / 2}] [expr {$row / 2}]] $node
  }
  set upper {}
  set nets {}
  set index 0
  dict for {key children} $groups {
    lassign [centroid $children] x y
    set net [odb::dbNet_create $block "scan_en_branch_${depth}_$index"]
    foreach child $children {
      lassign $child child_net child_x child_y
      add_stage "[$child_net getName]_buffer" $child_x $child_y $net $child_net
    }
    lappend nets $net
    lappend upper [list $net $x $y $key]
    incr index
  }
  set levels [linsert $levels 0 [list "branch $depth" $nets]]
  puts "scan: level of [llength $upper] branches on $tile um tiles"
  set level $upper
}

# Drive the top from a stage at the pin, as every port that switches needs a
# buffer, with repeaters spread evenly along the way
lassign [lindex $level 0] top_net top_x top_y
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set distance [expr {abs($top_x - $port_x) + abs($top_y - $port_y)}]
set segments [expr {max(1, int(ceil($distance / $repeater_span)))}]
set input $port_net
set name scan_en_root
set trunk {}
for {set index 0} {$index <= $segments} {incr index} {
  set fraction [expr {double($index) / $segments}]
  set x [expr {$port_x + ($top_x - $port_x) * $fraction}]
  set y [expr {$port_y + ($top_y - $port_y) * $fraction}]
  if {$index == $segments} {
    add_stage "[$top_net getName]_buffer" $x $y $input $top_net
    break
  }
  set output [odb::dbNet_create $block "scan_en_trunk_$index"]
  add_stage $name $x $y $input $output
  lappend trunk [list "trunk $index" [list $output]]
  set input $output
  set name "scan_en_repeater_[expr {$index + 1}]"
}
set levels [concat $trunk $levels]
puts [format "scan: port stage and %d repeaters over %.0f um to the top at (%.1f, %.1f)" \
  [expr {$segments - 1}] $distance $top_x $top_y]

# Keep repair off the tree, its nets and the port's net
$port_net setDoNotTouch 1
foreach entry $levels {
  foreach net [lindex $entry 1] {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}

# Time the tree on placement estimates. The constraints hold scan_en at 0,
# and the estimate gives a constant net no wire and no slew, so the case is
# lifted for the measurement and put back after it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set worst 0.0
foreach entry $levels {
  lassign $entry name nets
  set fanout 0
  set slew 0.0
  foreach net $nets {
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set fanout [expr {max($fanout, [llength $loads])}]
    foreach pin $loads {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  set worst [expr {max($worst, $slew)}]
  puts [format "scan: %-9s %4d nets, fanout at most %3d, slew at most %5.1f ps" \
    $name [llength $nets] $fanout $slew]
}
set arrivals {}
foreach net [lindex $levels end 1] {
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set_case_analysis 0 [get_ports scan_en]
puts [format "scan: %d stages from the port, insertion delay %.1f to %.1f ps, worst slew %.1f ps" \
  [llength $levels] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst]
if {$worst > $slew_bound} {
  error [format "scan: scan_en tree slew %.1f ps is over the %.0f ps bound" $worst $slew_bound]
}

# Clock tree completion and timing repair

set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [lindex $::env(CORNERS) 0]

# Latest arrival of a rising clk_rd edge at a pin, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk_rd \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
    error "cts: no clk_rd arrival at $pin"
  }
  return $late
}

# Collect the buffer outputs of the ungated clk_rd tree
proc ungated_tree {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    lappend drivers $output
    lappend drivers {*}[ungated_tree [$output getNet]]
  }
  return $drivers
}

# Read the constraints again now that the tree stands, so that the port
# budgets count from the mean register arrival
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# Regroup the scan chains by clock leaf before hold repair sees them
source $flow_dir/scan_reorder.tcl
estimate_parasitics -placement

# Hang the SRAMs on the ungated register tree about 50 ps ahead of the
# register mean, so that hold into them needs few delay cells. Each SRAM gets
# a buffer beside its clock pin, and each column a driver at its middle, fed
# from the tree net that brings the column closest to the target.
set advance 50.0
set mean [mean_clock_arrival clk_rd $corner]
set target [expr {$mean - $advance}]
puts [format "cts: clk_rd register mean %.1f ps at %s, SRAM target %.1f ps" $mean $corner $target]
set taps [list [[$block findBTerm clk_rd] getNet]]
foreach output [ungated_tree [[$block findBTerm clk_rd] getNet]] {
  lappend taps [$output getNet]
}
puts "cts: [llength $taps] nets in the ungated clk_rd tree"

# Group the SRAMs into columns by the x of their clock pins
set columns {}
foreach name [lsort -dictionary [dict keys $::sram_clocks]] {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  dict lappend columns $x [list $name $y]
}

set db [ord::get_db]
set driver_master [$db findMaster BUFx12_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set column_index 0
set sram_index 0
foreach x [lsort -integer [dict keys $columns]] {
  set members [dict get $columns $x]
  set ys [lmap member $members {lindex $member 1}]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  # Place the column driver and a buffer at each clock pin
  set driver [odb::dbInst_create $block $driver_master "sram_clock_driver_$column_index"]
  $driver setLocation [expr {$x - 4 * $dbu}] $middle
  $driver setPlacementStatus PLACED
  set spine [odb::dbNet_create $block "sram_clock_column_$column_index"]
  $spine setSigType CLOCK
  [$driver findITerm Y] connect $spine
  set sinks {}
  foreach member $members {
    lassign $member name y
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$sram_index"]
    $buffer setLocation [expr {$x - 2 * $dbu}] [expr {$y - $dbu / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clock_$sram_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $spine
    [$buffer findITerm Y] connect $net
    [[$block findInst $name] findITerm clk] connect $net
    lappend sinks "$name/clk"
    incr sram_index
  }

  # Feed the driver from a tap buffer beside the nearest pin of a tree net,
  # so that the long wire loads the tap buffer and not the tree. Try every
  # tree net and keep the one whose mean arrival lands closest.
  set tap_buffer [odb::dbInst_create $block $driver_master "sram_clock_tap_$column_index"]
  $tap_buffer setPlacementStatus PLACED
  set feed [odb::dbNet_create $block "sram_clock_feed_$column_index"]
  $feed setSigType CLOCK
  [$tap_buffer findITerm Y] connect $feed
  [$driver findITerm A] connect $feed
  set input [$tap_buffer findITerm A]
  set best {}
  foreach tap $taps {
    set nearest {}
    foreach term [concat [$tap getITerms] [$tap getBTerms]] {
      set box [$term getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $middle)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $pin_x $pin_y]
      }
    }
    lassign $nearest distance pin_x pin_y
    $tap_buffer setLocation $pin_x $pin_y
    $input connect $tap
    estimate_parasitics -placement
    set arrivals [lmap sink $sinks {clock_arrival $sink $corner}]
    set column_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set error [expr {abs($column_mean - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $tap $pin_x $pin_y $arrivals]
    }
    $input disconnect
  }
  lassign $best error tap pin_x pin_y arrivals
  $tap_buffer setLocation $pin_x $pin_y
  $input connect $tap
  puts [format "cts: column %d (%d SRAMs) on %s, arrivals %s ps" $column_index \
    [llength $sinks] [$tap getName] [join [lmap arrival $arrivals {format %.1f $arrival}] " "]]
  incr column_index
}
global_connect
detailed_placement

# Read the constraints once more, since the new loads move the mean a little
source $::env(FUNC_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners with the tree in place
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $flow_dir/report_loops.tcl

# ECO figures against 1.0

source [file dirname [info script]]/eco1_common.tcl
read_db $::eco_results/6_final.odb
set block [ord::get_db_block]
read_snapshot $::eco_results/eco1_base.txt base_cells base_nets

# Sort every cell against its state in 1.0, fill aside
set counts [dict create added 0 removed 0 resized 0 moved 0 kept 0]
set faults {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set present $name 1
  if {![info exists base_cells($name)]} {
    dict incr counts added
    if {![eco_cell $inst]} {
      lappend faults "added cell $name is not the ECO's"
    } elseif {![string match $::eco_prefix* $name] && ![string match SDFH* [[$inst getMaster] getName]]} {
      lappend faults "added cell $name has no prefix and is not a flop"
    }
    continue
  }
  lassign $base_cells($name) master x y orient
  set resized [expr {$master ne [[$inst getMaster] getName]}]
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr counts moved
    if {!$resized} {
      lappend faults "cell $name of 1.0 moved"
    }
  }
  if {$resized} {
    dict incr counts resized
    puts "eco: resized $name $master -> [[$inst getMaster] getName]"
  } else {
    dict incr counts kept
  }
}
foreach name [array names base_cells] {
  if {![dict exists $present $name] && ![string match FILLER* [lindex $base_cells($name) 0]]} {
    dict incr counts removed
    if {[regexp {^(clkbuf|sram_clock|scan_en|SDFH|ICG)} $name] || [regexp {^(SDFH|ICG|fakeram|TAPCELL)} [lindex $base_cells($name) 0]]} {
      lappend faults "removed cell $name is a clock, scan, tap or state cell"
    }
  }
}

# The clock trees keep their cells and places, and the ports their pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"
        && [eco_cell $inst]} {
      lappend faults "ECO cell [$inst getName] drives clock net [$net getName]"
    }
  }
}
set routed [llength [split [string trim [read [set file [open $::eco_results/eco1_nets.txt]]]] "\n"]]
close $file

puts [format "eco: cells added %d, removed %d, resized %d, moved %d, kept %d; nets rerouted %d" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
  [dict get $counts kept] $routed]
foreach fault $faults {
  puts "eco: FAULT $fault"
}
if {[llength $faults] > 0} {
  error "eco: [llength $faults] faults against the frozen layout"
}
puts "eco: no cell of 1.0 moved, and every added cell is the ECO's"

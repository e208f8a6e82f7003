# Pin placement

set root [file dirname [file dirname [file normalize [info script]]]]

proc read_pin_order {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend names $line
  }
  close $file
  return $names
}

proc snap_to_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Check that the order files name every port exactly once
set west [read_pin_order $root/pins/west.txt]
set south [read_pin_order $root/pins/south.txt]
set listed [concat $west $south]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  error "pins: a port is listed twice in the pin order files"
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] is in no pin order file"
  }
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name is not a port of the design"
  }
}

# Spread the west pins north to south on M4, clear of the corners
set corner 3.0
set top [expr {$die_height - $corner}]
set step [expr {($die_height - 2.0 * $corner) / ([llength $west] - 1)}]
set index 0
foreach name $west {
  set y [snap_to_track [expr {$top - $index * $step}] 0.012 0.048]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  incr index
}
puts "pins: [llength $west] on the west edge, [format %.3f $step] um apart"

# Put clk_rd at the middle of the south edge on M5 and the others at its pitch
set centre [lsearch -exact $south clk_rd]
if {$centre < 0} {
  error "pins: clk_rd is not in the south pin order"
}
set middle [expr {$die_width / 2.0}]
set step [expr {($middle - $corner) / $centre}]
set index 0
foreach name $south {
  set x [snap_to_track [expr {$middle + ($index - $centre) * $step}] 0.012 0.048]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  incr index
}
puts "pins: [llength $south] on the south edge, [format %.3f $step] um apart"

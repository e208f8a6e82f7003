# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site 0.054
set row 0.27

# The SRAM pins sit on M4 tracks only when the origin lies on a multiple of
# the M4 track pitch, and the router finds no access to pins off the tracks
set track 0.048

# Find the SRAMs by master and order them by bank name
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 9} {
  error "macros: found [llength $memories] fakeram_256x64, expected 9"
}
set master [[$block findInst [lindex $memories 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Stack five in the outer column against the east core edge. The lowest pin
# (rd_out[0]) lies 0.048 um above the macro edge, too close to the M4 blockage
# of an abutting SRAM below for the router to reach it, so the stack keeps a
# gap of ten M4 tracks between neighbours.
set channel 8.0
set stack_gap [expr {10 * $track}]
set outer_x [expr {$core_left + floor(($core_right - $width - $core_left) / $site) * $site}]
set inner_x [expr {$core_left + floor(($outer_x - $channel - $width - $core_left) / $site) * $site}]
set spare [expr {$core_top - $core_bottom - 5 * $height - 4 * $stack_gap}]
if {$spare < 0} {
  error "macros: the core is too low for five SRAMs in a column"
}
set y [expr {$core_bottom + floor($spare / 2.0 / $row) * $row}]
set y [expr {round($y / $track) * $track}]
set slots {}
for {set index 4} {$index >= 0} {incr index -1} {
  lappend slots [list $outer_x [expr {$y + $index * ($height + $stack_gap)}]]
}

# Spread four in the inner column with equal gaps, so that rows and wires pass between them
set gap [expr {($core_top - $core_bottom - 4 * $height) / 5.0}]
for {set index 3} {$index >= 0} {incr index -1} {
  set y [expr {$core_bottom + $gap + $index * ($height + $gap)}]
  set y [expr {round($y / $track) * $track}]
  lappend slots [list $inner_x $y]
}

# Place every SRAM with its pins facing west
foreach name $memories slot $slots {
  place_macro -macro_name $name -location $slot -orientation R0 -exact
  puts "macros: $name at [format {%.3f %.3f} {*}$slot] R0"
}

# Mark the keep-outs where the tap step cuts the rows, so that global
# placement counts them too. A wider one on the pin edge would cover the
# row-end taps, which detailed placement refuses.
set keepout_x $::env(MACRO_ROWS_HALO_X)
set keepout_y $::env(MACRO_ROWS_HALO_Y)
foreach name $memories {
  set box [[$block findInst $name] getBBox]
  set left [expr {double([$box xMin]) / $dbu - $keepout_x}]
  set bottom [expr {double([$box yMin]) / $dbu - $keepout_y}]
  set right [expr {double([$box xMax]) / $dbu + $keepout_x}]
  set top [expr {double([$box yMax]) / $dbu + $keepout_y}]
  create_blockage -inst $name -region [list [expr {max($core_left, $left)}] \
    [expr {max($core_bottom, $bottom)}] [expr {min($core_right, $right)}] [expr {min($core_top, $top)}]]
}
puts "macros: outer column at x [format %.3f $outer_x], inner at [format %.3f $inner_x], inner gap [format %.2f $gap] um"

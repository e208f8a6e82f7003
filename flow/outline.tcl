# Outline from the netlist

# Read the netlist on the kit's cells and the SRAM abstract
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $::env(NETLIST)
link_design itic

# Sum cell and macro area, each flip-flop at the size of its scan twin
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} scan_name]} {
    set master [$db findMaster $scan_name]
    incr flops
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a 1:2 die whose core holds the cells at the starting utilization
set utilization 0.54
set margin 1.08
set row 0.27
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set a 2.0
set b [expr {-6.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_needed}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_width [expr {round($die_width / $row) * $row}]
set die_height [expr {2.0 * $die_width}]
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set achieved [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: %d flip-flops counted as scan cells" $flops]
puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f %%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $achieved}]]

# Write the sizes for the flow and the layout check
set out [open $::env(OUTLINE) w]
puts $out "# Die and core outline"
puts $out ""
puts $out [format "# Cells %.1f um2 with scan, macros %.1f um2, utilization %.2f %%" \
  $cell_area $macro_area [expr {100.0 * $achieved}]]
puts $out [format "export OUTLINE_CELL_AREA = %.1f" $cell_area]
puts $out [format "export OUTLINE_MACRO_AREA = %.1f" $macro_area]
puts $out [format "export OUTLINE_UTILIZATION = %.2f" $utilization]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
close $out

# Clock latency and skew report

# Rising-edge arrival at a clock pin, midway between early and late, in ps
proc rise_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Summarize a set of arrivals against a mean
proc spread {arrivals mean} {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set off [expr {max($high - $mean, $mean - $low)}]
  return [format "%5d pins  %7.1f %7.1f %7.1f  skew %6.1f  off mean %6.1f" \
    [llength $arrivals] $low $mean $high [expr {$high - $low}] $off]
}

# Find the registers on port paths, leaving out clocks, resets and test controls
set skipped [get_ports {clk_rd HCLK rst_rd_n HRESETn scan_en test_mode}]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $skipped $port] < 0} {
    lappend inputs $port
  }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_cells [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  dict set port_cells [get_full_name [$pin instance]] 1
}

# Find the SRAM clock pins
set sram_clock_pins {}
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [get_full_name [get_cells [$inst getName]]]
    lappend sram_clock_pins [get_pins "$name/clk"]
    dict set sram_cells $name 1
  }
}

# Report each clock at each corner: every register, the port registers and the SRAMs
puts "clocks: latency in ps        count      min    mean     max"
foreach clock {clk_rd clk_fab} {
  set clock_pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  foreach corner {slow fast} {
    set all {}
    set ports {}
    set memories {}
    foreach pin $clock_pins {
      set cell [$pin instance]
      if {[dict exists $sram_cells [get_full_name $cell]]} {
        continue
      }
      set arrival [rise_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        continue
      }
      lappend all $arrival
      if {[dict exists $port_cells [get_full_name $cell]]} {
        lappend ports $arrival
      }
    }
    if {$clock eq "clk_rd"} {
      foreach pin $sram_clock_pins {
        lappend memories [rise_arrival $pin $clock $corner]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts "clocks: $clock $corner registers [spread $all $mean]"
    if {[llength $ports] > 0} {
      puts "clocks: $clock $corner port regs [spread $ports $mean]"
    }
    if {[llength $memories] > 0} {
      puts "clocks: $clock $corner SRAMs     [spread $memories $mean]"
    }
  }
}
report_clock_skew -digits 1

# Show where each tree starts, next to its port
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {clk_rd HCLK} {
  set bterm [$block findBTerm $port]
  set port_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    puts [format "clocks: %s port at (%.1f, %.1f) drives %s at (%.1f, %.1f)" $port \
      [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMin]) / $dbu}] \
      [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Walk the scan enable tree from its port to the SE pins
proc enable_tree {net depth} {
  upvar #0 enable_cells cells enable_pins pins enable_depth deepest enable_fanout widest
  lappend ::enable_nets [$net getName]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr cells
      enable_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]
    } else {
      incr pins
      set deepest [expr {max($deepest, $depth)}]
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
set ::enable_cells 0
set ::enable_pins 0
set ::enable_depth 0
set ::enable_fanout 0
set ::enable_nets {}
enable_tree [[[ord::get_db_block] findBTerm scan_en] getNet] 0
puts "clocks: scan_en tree of $::enable_cells buffers and inverters, $::enable_depth levels,\
  fanout at most $::enable_fanout, $::enable_pins pins"

# Time the tree. The constraints hold scan_en at 0, which leaves it with no
# slew, so the case is lifted here and put back after.
unset_case_analysis [get_ports scan_en]
set enable_slew 0.0
set enable_arrivals {}
foreach name $::enable_nets {
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set enable_slew [expr {max($enable_slew, [get_property $pin slew_max])}]
    if {![regexp {^(BUF|INV)} [get_property [$pin instance] ref_name]]} {
      lappend enable_arrivals [get_property $pin arrival_max_rise]
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
puts [format "clocks: scan_en worst slew %.1f ps, insertion delay %.1f to %.1f ps, worst corner" \
  $enable_slew [tcl::mathfunc::min {*}$enable_arrivals] [tcl::mathfunc::max {*}$enable_arrivals]]

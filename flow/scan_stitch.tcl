# Scan stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_root {net} {
  global clock_roots
  set key [$net getName]
  if {[info exists clock_roots($key)]} {
    return $clock_roots($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        set name [[$input getMTerm] getName]
        if {[$input isInputSignal] && $name in {A CLK} && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
        }
      }
    }
  }
  set clock_roots($key) $root
  return $root
}

# Order a group as a U, up its west half and back down its east half
proc u_order {flops} {
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $split} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  return [concat [lsort -real -increasing -index 2 $west] [lsort -real -decreasing -index 2 $east]]
}

# Move a synchronizer's first stage off the end of a chain
proc keep_meta_inside {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *meta* [[lindex $chain $index 0] getName]]} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $chain
  }
  set flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $flop]]
}

# Get the net on an output pin, making one if it is open
proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops by clock domain and position
set domains [dict create clk_rd {} HCLK {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan: [$inst getName] is clocked from '$root', not from clk_rd or HCLK"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domains $root [list $inst $x $y]
}

# Cut the read domain into seven strips, west to east, for chains 0 to 6, and
# give chain 7 the fabric domain, as the constraints clock scan_in[7] on HCLK
set read_flops [lsort -real -index 1 [dict get $domains clk_rd]]
set read_chains 7
set count [llength $read_flops]
set chains {}
for {set strip 0} {$strip < $read_chains} {incr strip} {
  set first [expr {$strip * $count / $read_chains}]
  set last [expr {($strip + 1) * $count / $read_chains - 1}]
  lappend chains [u_order [lrange $read_flops $first $last]]
}
lappend chains [u_order [dict get $domains HCLK]]

# Stitch each chain from scan_in[k] through SI and QN to scan_out[k]
set index 0
foreach chain $chains {
  set chain [keep_meta_inside $chain]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "scan_chain${index}_[$inst getId]"]
  }

  # Replace the tie-off that the RTL left on the scan output
  set old [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
    if {[llength [[$driver getMaster] getMTerms]] <= 4} {
      odb::dbInst_destroy $driver
    }
  } elseif {$old ne "NULL" && [$old getName] eq [$out_port getName]} {
    # Rename a tie net that other loads share, since a net named like the
    # port but not on it is renamed in the netlist and not in the SPEF
    $old rename "scan_out_${index}_constant"
  }
  puts "scan: chain $index has [llength $chain] flops, last [[lindex $chain end 0] getName]"
  incr index
}

# Functional ECO set-up

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set ::eco_results $::env(RESULTS_DIR)
set ::eco_prefix eco1_

# Read a stage of this ECO with its constraints
proc eco_read {stage} {
  read_db $::eco_results/$stage.odb
  read_sdc $::eco_results/eco1.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  puts "eco: read $stage"
}

proc eco_write {stage} {
  write_db $::eco_results/$stage.odb
  puts "eco: wrote $stage"
}

# Cells of the ECO carry a property of their own, since the new registers
# keep the names that synthesis gave them
proc eco_mark {inst} {
  if {[odb::dbBoolProperty_find $inst eco1] eq "NULL"} {
    odb::dbBoolProperty_create $inst eco1 1
  }
}

proc eco_cell {inst} {
  return [expr {[odb::dbBoolProperty_find $inst eco1] ne "NULL"}]
}

proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_cell $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$iterm getInst]]
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk a clock net up through the tree's buffers and inverters to the net
# that a port or a clock gate drives
proc clock_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Connect a pin to a net that repair is told to leave alone
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Legalize some cells alone. Every other placed cell is locked for the
# detailed placer and given its own status back afterwards.
proc place_only {cells} {
  set free {}
  foreach inst $cells {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set start [dict create]
  foreach inst $cells {
    dict set start [$inst getName] [centre $inst]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set total 0
  set worst 0
  foreach inst $cells {
    set gap [distance [dict get $start [$inst getName]] [centre $inst]]
    set total [expr {$total + $gap}]
    set worst [expr {max($worst, $gap)}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "eco: %d cells legalized, %d others held, moves %.2f um on average and %.2f um at most" \
    [llength $cells] [llength $held] [expr {double($total) / max(1, [llength $cells]) / $dbu}] \
    [expr {double($worst) / $dbu}]]
}

# Note every net's pins and every cell's master and place, one line each
proc write_snapshot {path} {
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $out [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {list PIN [$bterm getName]}]
    puts $out [list net [$net getName] [lsort $pins]]
  }
  close $out
}

proc read_snapshot {path cells_name nets_name} {
  upvar 1 $cells_name cells $nets_name nets
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
      set cells([lindex $line 1]) [lrange $line 2 end]
    } else {
      set nets([lindex $line 1]) [lindex $line 2]
    }
  }
  close $in
}

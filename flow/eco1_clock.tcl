# ECO clock connection

source [file dirname [info script]]/eco1_common.tcl
eco_read eco1_3_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc flop_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![eco_cell $inst]
    && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]}]
}

# Collect the leaf nets below a root: nets of the tree that reach the clock
# pins of flops
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
    } elseif {[flop_clock $iterm]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

# Move each new flop from the root of its clock to the nearest leaf net of
# that root's tree, judged by the leaf's nearest clock pin
set moved 0
foreach flop [eco_cells] {
  set pin [$flop findITerm CLK]
  if {$pin eq "NULL"} {
    continue
  }
  set root [$pin getNet]
  set leaves [tree_leaves $root]
  if {[llength $leaves] == 0 || $leaves eq [list $root]} {
    puts "eco: [$flop getName] stays on [$root getName], which has no tree"
    continue
  }
  set here [centre $flop]
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {![flop_clock $iterm]} {
        continue
      }
      set gap [distance $here [pin_centre $iterm]]
      if {$gap < $best_distance} {
        set best $leaf
        set best_distance $gap
      }
    }
  }
  $pin disconnect
  connect_held $pin $best
  incr moved
  puts [format "eco: %s clocked from %s, %.1f um to its nearest sink" [$flop getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
puts "eco: $moved new flops on leaf nets of the clock trees"
eco_write eco1_4_clock

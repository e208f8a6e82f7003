# Scan chain reorder by clock leaf

set block [ord::get_db_block]

# Find the SI pin that a net reaches, through port buffers and inverters
proc scan_sink {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set sink [scan_sink [[$inst findITerm Y] getNet]]
      if {$sink ne ""} {
        return $sink
      }
    }
  }
  return ""
}

# Follow a chain from its scan input through SI and QN, and through the
# buffers that repair put on busy QN nets. Returns the flops,
# the net on the first SI, and the pin that takes the last QN toward scan_out.
proc chain_flops {block index} {
  set sink [scan_sink [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set start [$sink getNet]
  set flops {}
  while {$sink ne ""} {
    set flop [$sink getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    set sink [scan_sink $net]
  }
  set end [$block findBTerm "scan_out\[$index\]"]
  while {[$end getNet] ne $net} {
    set driver ""
    foreach iterm [[$end getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set loads [expr {[llength [[$end getNet] getITerms]] + [llength [[$end getNet] getBTerms]] - 1}]
    if {$driver eq "" || $loads != 1 || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      error "scan: scan_out\[$index\] is not reached from the end of its chain"
    }
    set end [$driver findITerm A]
  }
  return [list $flops $start $end]
}

proc flop_centre {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sum the hop lengths along a chain, in database units
proc chain_length {flops} {
  set length 0
  set here [flop_centre [lindex $flops 0]]
  foreach flop $flops {
    lassign [flop_centre $flop] x y
    set length [expr {$length + abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    set here [list $x $y]
  }
  return $length
}

# Distance from a point to the nearest flop of a list, and that flop's index
proc nearest {here flops} {
  lassign $here here_x here_y
  set best 0
  set best_distance Inf
  set index 0
  foreach flop $flops {
    lassign [flop_centre $flop] x y
    set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best_distance $best]
}

# Group each chain by the net on the flops' clock pins, and visit the groups
# nearest first. A hop inside one leaf sees no skew and needs no hold buffer,
# so only the hops between leaves are left for hold repair.
set index 0
set hops_before 0
set hops_after 0
set length_before 0
set length_after 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  lassign [chain_flops $block $index] flops start end
  set groups {}
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
    dict lappend groups $leaf $flop
  }

  # Walk from the first flop, each time into the nearest group left, and
  # through that group always to its nearest flop left
  set chain {}
  set here [flop_centre [lindex $flops 0]]
  set remaining $groups
  while {[dict size $remaining] > 0} {
    set best_leaf ""
    set best_distance Inf
    dict for {leaf members} $remaining {
      set distance [lindex [nearest $here $members] 0]
      if {$distance < $best_distance} {
        set best_leaf $leaf
        set best_distance $distance
      }
    }
    set left [dict get $remaining $best_leaf]
    dict unset remaining $best_leaf
    while {[llength $left] > 0} {
      set pick [lindex [nearest $here $left] 1]
      set flop [lindex $left $pick]
      lappend chain $flop
      set here [flop_centre $flop]
      set left [lreplace $left $pick $pick]
    }
  }
  incr hops_after [dict size $groups]
  incr length_before [chain_length $flops]
  incr length_after [chain_length $chain]

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $chain] - 1}]
  for {set tail $last} {$tail >= 0} {incr tail -1} {
    if {![string match *meta* [[lindex $chain $tail] getName]]} {
      break
    }
  }
  if {$tail >= 0 && $tail != $last} {
    set flop [lindex $chain $tail]
    set chain [concat [lreplace $chain $tail $tail] [list $flop]]
  }

  # Stitch again through the new order
  set previous $start
  foreach flop $chain {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $end disconnect
  $end connect $previous

  # Drive a scan output that sits on a flop's own net through a buffer of its
  # own at the port, as every port that switches needs one
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$end eq $out_port} {
    set port_name [$out_port getName]
    set held [$block findNet $port_name]
    if {$held ne "NULL"} {
      $held rename "scan_out_${index}_chain"
    }
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block $port_name]
    $out_port disconnect
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $out_port connect $port_net
    set box [$out_port getBBox]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
  }
  puts "scan: chain $index reordered, [llength $chain] flops in [dict size $groups] clock leaves"
  incr index
}
set dbu [$block getDbUnitsPerMicron]
puts "scan: leaf changes along the chains $hops_before before, $hops_after after"
puts [format "scan: flop to flop length %.0f um before, %.0f um after" \
  [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]

# Survey at another read-clock period

# Load the routed layout at one corner with the grade's constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(SURVEY_RESULTS)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "survey: load exactly one corner, not '$corner'"
}
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SURVEY_SDC)
set_propagated_clock [all_clocks]
puts "survey: $results/6_final.odb at $corner with $::env(SURVEY_SDC)"

proc fmt {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# The part of the design an endpoint belongs to
proc part_of {name} {
  foreach {pattern part} {
    *u_tracker.offset_q*  offset_loop
    *u_tracker.slip_q*    slip_select
    *u_lms.acc*           tap_loop
    *u_lms.grad*          gradient_sum
    *u_lms.ga*            gradient_align
    *u_lms.*              lms_other
    *u_tracker.product*   products
    *u_tracker.detector*  detector_sum
    *u_tracker.centre*    centring_term
    *u_tracker.difference* centring_term
    *u_tracker.total*     centring_term
    *u_tracker.unslipped* centring_term
    *u_tracker.rate*      rate
    *u_tracker.freq_q*    rate
    *u_tracker.phase*     phase_loop
    *u_tracker.slips*     slip_count
    *u_tracker.*          tracker_other
    *u_fir.partial*       fir_stage1
    *u_fir.est*           fir_stage2
    *u_fir.*              fir_other
    *u_window.*           window
    *u_history.*          history
    *u_side*              side_other
    *u_out.*              output
    *u_ctrl.*             control
    *u_nbuf.*             neighbour_buffer
    *u_regs.*             registers
    *u_cdc.*              crossing
    *u_ahb.*              ahb
  } {
    if {[string match $pattern $name]} {
      return $part
    }
  }
  return other
}

# Early, late or midway rising clock arrival at a register's clock pin, in
# ps. Skew is judged midway at both ends, so that the derate, of which the
# common part of the tree gives most back, does not count as skew.
proc rise_arrival_at {pin which} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk_\w+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    return ""
  }
  set mid [expr {($early + $late) / 2.0}]
  return [set $which]
}

# At the fast corner, count the hold ends under the flow's margin and stop
if {[info exists ::env(SURVEY_HOLD)]} {
  set margin $::env(SURVEY_HOLD)
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  set counts [dict create]
  foreach path_end $paths {
    set end_pin [get_property $path_end endpoint]
    set part [expr {[$end_pin is_top_level_port] ? "port" : [part_of [get_full_name [$end_pin instance]]]}]
    if {[get_property [$end_pin instance] ref_name] eq "fakeram_256x64"} {
      set part sram
    }
    set slack [get_property $path_end slack]
    dict lappend counts $part $slack
  }
  puts "survey: [llength $paths] hold ends under $margin ps at $corner"
  foreach part [lsort [dict keys $counts]] {
    set slacks [dict get $counts $part]
    set failing [llength [lsearch -all -inline -regexp $slacks {^-}]]
    puts [format "survey: hold %-18s %5d under the margin, %5d failing, worst %7.1f ps" $part \
      [llength $slacks] $failing [tcl::mathfunc::min {*}$slacks]]
  }
  report_worst_slack -min -digits 1
  exit
}

# Walk the worst path into each failing endpoint
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0.0 -sort_by_slack]
puts "survey: [llength $paths] failing setup endpoints"
set out [open $::env(SURVEY_OUT).tsv w]
puts $out [join {endpoint start part slack_ps arcs cell_ps wire_ps wire_ff pin_ff max_fanout fanout_pin \
  launch_ps capture_ps skew_ps cause} "\t"]
set summary [dict create]
foreach path_end $paths {
  set slack [get_property $path_end slack]
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  set points [get_property $path_end points]

  # Cells, cell and wire delays, and the largest fan-out along the data path.
  # A point at an output pin ends a cell arc, at an input pin a wire.
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set max_fanout 0
  set fanout_pin -
  set wire_cap 0.0
  set pin_cap 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        incr cells
        set cell_delay [expr {$cell_delay + $step}]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          set wire_cap [expr {$wire_cap + [get_property $net wire_capacitance]}]
          set pin_cap [expr {$pin_cap + [get_property $net pin_capacitance]}]
          set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          if {$fanout > $max_fanout} {
            set max_fanout $fanout
            set fanout_pin [get_full_name $pin]
          }
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }

  # Clock arrivals at the launching register (the path's first point, its
  # clock pin) and at the capturing one; none at a port
  set launch ""
  if {![$start_pin is_top_level_port]} {
    set start_inst [get_full_name [$start_pin instance]]
    set clock_pin [get_pins -quiet [list $start_inst/CLK $start_inst/clk]]
    if {[llength $clock_pin] == 1} {
      set launch [rise_arrival_at $clock_pin mid]
      set late [rise_arrival_at $clock_pin late]
      if {$launch ne ""} {
        # The register's clock-to-output is the path's first cell
        incr cells
        set cell_delay [expr {$cell_delay + [get_property [lindex $points 0] arrival] - $late}]
      }
    }
  }
  set capture ""
  set capture_pin [get_property $path_end endpoint_clock_pin]
  if {$capture_pin ne "" && ![$end_pin is_top_level_port]} {
    set capture [rise_arrival_at $capture_pin mid]
  }
  if {$launch eq "" || $capture eq ""} {
    set skew 0.0
  } else {
    set skew [expr {$capture - $launch}]
  }

  # The part: an SRAM or a port at either end first, else where it ends
  set start_cell [expr {[$start_pin is_top_level_port] ? "" : [get_full_name [$start_pin instance]]}]
  set end_cell [expr {[$end_pin is_top_level_port] ? "" : [get_full_name [$end_pin instance]]}]
  if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
    set part port
  } elseif {[string match *u_sram* $start_cell] || [string match *u_sram* $end_cell]
            || [get_property [$start_pin instance] ref_name] eq "fakeram_256x64"
            || [get_property [$end_pin instance] ref_name] eq "fakeram_256x64"} {
    set part sram
  } else {
    set part [part_of $end_cell]
  }

  # The cause: a capture clock that arrives early, by midway arrivals, by
  # more than the miss; wire, where net delay takes over a third of the path
  # or wires over a third of the load that its cells drive; a net of more
  # than 16 loads; else depth
  set data [expr {$cell_delay + $wire_delay}]
  set load [expr {$wire_cap + $pin_cap}]
  set wire_share [expr {$load > 0 ? $wire_cap / $load : 0.0}]
  if {$skew < 0 && -$skew >= -$slack} {
    set cause clock
  } elseif {($data > 0 && $wire_delay / $data > 0.33) || $wire_share > 0.33} {
    set cause wire
  } elseif {$max_fanout > 16} {
    set cause fanout
  } else {
    set cause depth
  }
  puts $out [join [list $end_name $start_name $part [format %.1f $slack] $cells [format %.1f $cell_delay] \
    [format %.1f $wire_delay] [format %.1f $wire_cap] [format %.1f $pin_cap] $max_fanout $fanout_pin [fmt $launch] [fmt $capture] \
    [format %.1f $skew] $cause] "\t"]

  # Count, worst slack and total negative slack by part and cause
  set key [list $part $cause]
  if {![dict exists $summary $key]} {
    dict set summary $key [list 0 0.0 0.0 0 0]
  }
  lassign [dict get $summary $key] count worst total depth_sum fanout_max
  dict set summary $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}] \
    [expr {$depth_sum + $cells}] [expr {max($fanout_max, $max_fanout)}]]
}
close $out

puts [format "survey: %-18s %-7s %6s %9s %11s %9s %7s" part cause ends worst_ps tns_ps arcs_avg fanout]
foreach key [lsort [dict keys $summary]] {
  lassign [dict get $summary $key] count worst total depth_sum fanout_max
  puts [format "survey: %-18s %-7s %6d %9.1f %11.1f %9.1f %7d" [lindex $key 0] [lindex $key 1] \
    $count $worst $total [expr {double($depth_sum) / $count}] $fanout_max]
}
# Worst slack of the groups that may have no failing end
proc worst_of {label args} {
  set found [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $found] == 0} {
    puts [format "survey: worst %-22s untimed" $label]
    return
  }
  set slacks [lmap path $found {get_property $path slack}]
  puts [format "survey: worst %-22s %8.1f ps" $label [tcl::mathfunc::min {*}$slacks]]
}
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"]
set sram_inputs [get_pins -quiet -of_objects $srams -filter "direction == input"]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk_rd|HCLK)$}]
worst_of "from input ports" -from [get_ports $data_inputs]
worst_of "to output ports" -to [all_outputs]
worst_of "from SRAM outputs" -from $srams
worst_of "into SRAM inputs" -to $sram_inputs
worst_of "clk_fab to clk_fab" -from [get_clocks clk_fab] -to [get_clocks clk_fab]
worst_of "clk_rd to clk_fab" -from [get_clocks clk_rd] -to [get_clocks clk_fab]
worst_of "clk_fab to clk_rd" -from [get_clocks clk_fab] -to [get_clocks clk_rd]

# The worst path of each part, in full
set shown {}
foreach path_end $paths {
  set end_pin [get_property $path_end endpoint]
  set part [part_of [get_full_name [$end_pin instance]]]
  if {[dict exists $shown $part]} {
    continue
  }
  dict set shown $part 1
  puts "survey: worst path into $part"
  report_checks -to $end_pin -path_delay max -fields {fanout cap slew} -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Loop slack report

proc worst_slack_to {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    return "none"
  }
  set pins [get_pins -quiet -of_objects $cells -filter "direction == input"]
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -corner [lindex $::env(CORNERS) 0]]
  if {[llength $paths] == 0} {
    return "untimed"
  }
  # Take the worst over the path groups, since each group gives its own path
  set slacks [lmap path $paths {get_property $path slack}]
  return [format "%.1f ps (%d registers)" [tcl::mathfunc::min {*}$slacks] [llength $cells]]
}

# Report the design and each side's loops at the slow corner
set corner [lindex $::env(CORNERS) 0]
puts "timing: corner $corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach side {u_up u_lo} {
  puts "timing: $side offset loop [worst_slack_to $side.u_tracker.offset_q*]"
  puts "timing: $side slip select [worst_slack_to $side.u_tracker.slip_q*]"
  puts "timing: $side phase loop [worst_slack_to $side.u_tracker.phase*]"
  puts "timing: $side accumulator loop [worst_slack_to $side.u_lms.acc*]"
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}

# Final timing at each corner

set flow_dir [file dirname [file normalize [info script]]]

# Annotate the extracted wires at every corner, since the flow reads them for one
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# Report the design, the loops and the clocks
source $flow_dir/report_loops.tcl
foreach corner {slow fast} {
  puts "timing: hold at $corner"
  report_checks -path_delay min -scene $corner -group_path_count 3 -format end
}
source $flow_dir/report_clocks.tcl

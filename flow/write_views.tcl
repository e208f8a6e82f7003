# Block views at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: load exactly one corner, not '$corner'"
}

# Load the routed block with its extracted wires, then the constraints, so
# that the port budgets count from the extracted clock arrivals
read_db $::env(VIEW_RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end

# Write the timing model or the abstract
if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name itic_$corner -cell_name itic $::env(VIEW_LIB)
  puts "views: wrote $::env(VIEW_LIB)"
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}

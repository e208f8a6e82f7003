# Clock report on the final design

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the final design with its extracted wires at every corner
set results $::env(REPORT_RESULTS)
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
puts "clocks: $results/6_final.odb"

source $flow_dir/report_clocks.tcl

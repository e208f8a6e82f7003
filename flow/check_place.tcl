# Placed design checks

source $::env(SCRIPTS_DIR)/load.tcl
set failures {}

# Load the design with the constraints as this run read them, and catch any
# query in them that matches nothing
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
set ::unmatched {}
load_design 3_place.odb 1_2_yosys.sdc
foreach command $queries {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $::unmatched {
  puts "check: constraint matches nothing: $query"
}
if {[llength $::unmatched] > 0} {
  lappend failures "[llength $::unmatched] constraint queries match nothing"
}

# Look for unconstrained endpoints and other gaps in the constraints
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set file [open $report]
set gaps {}
foreach line [split [read $file] "\n"] {
  # Skip library notes, which carry a message code
  if {[string trim $line] ne "" && ![string match {\[*} $line]} {
    lappend gaps $line
  }
}
close $file
if {[llength $gaps] > 0} {
  puts [join $gaps "\n"]
  lappend failures "check_setup reports gaps, see $report"
}

# Check placement legality, macros included
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "placement is not legal"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
}

# Check that both supplies are connected throughout
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    lappend failures "supply $net is not connected"
  }
}

# Report timing and write the placed design
estimate_parasitics -placement
source [file join [file dirname [file normalize [info script]]] report_loops.tcl]
write_def $::env(PLACED_DEF)

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check: FAIL $failure"
  }
  exit 1
}
puts "check: placed design passes"

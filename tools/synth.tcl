# Banjul-ITIC synthesis

set out_dir $::env(SYNTH_OUT)
set ntaps $::env(SYNTH_NTAPS)
puts "synth: NTAPS [expr {$ntaps eq {} ? {default} : $ntaps}] into $out_dir"
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macro last because the first library sets the units
read_liberty {*}$::env(SYNTH_LIBS)

# Bar weak cells, scan flops and flops without a scan twin
# Scan insertion swaps each DFFHQN for an SDFH after the floorplan, so only
# flops with that twin may be used. The reset synchronizers keep DFFASRHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# Keep registers by name for the netlist-to-RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
if {$ntaps ne {}} { set parameters [list -parameter NTAPS=$ntaps] }
read_rtl -top itic {*}$parameters {*}$::env(SYNTH_RTL)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, at a higher effort where asked
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne {}} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
puts "synth: building [expr {$effort eq {} ? {} : "at effort [lindex $effort 1]"}]"
synthesize {*}$effort -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/itic.synth.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
puts "synth: netlist in $out_dir/itic.synth.v"

# Report the worst path into each loop and stage of both sides
set stages {
    offset_loop   {u_tracker.offset_q* u_tracker.slip_q*}
    tap_loop      {u_lms.acc*}
    gradient_sum  {u_lms.grad\[*}
    gradient_align {u_lms.ga\[*}
    products      {u_tracker.product\[*}
    detector_sum  {u_tracker.detector\[*}
    fir_stage1    {u_fir.partial*}
    fir_stage2    {u_fir.est\[*}
}
set summary [open $out_dir/stages.txt w]
close [open $out_dir/stage_paths.txt w]
foreach side {u_up u_lo} {
    foreach {stage patterns} $stages {
        set ends {}
        foreach pattern $patterns { lappend ends {*}[get_pins -quiet $side.$pattern/D] }
        set worst 1e30
        set end_name -
        foreach pin $ends {
            set slack [get_property $pin slack_max]
            if {$slack < $worst} { set worst $slack; set end_name [get_full_name $pin] }
        }
        puts $summary [format "%-4s %-15s %5d ends  worst %9.1f  %s" [string range $side 2 end] $stage [llength $ends] $worst $end_name]
        if {$end_name ne "-"} { report_checks -to [get_pins $end_name] >> $out_dir/stage_paths.txt }
    }
}
close $summary
puts "synth: stage slacks in $out_dir/stages.txt"

# Count cells by kind
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0 R 0 L 0 SL 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    dict incr counts cells
    if {$ref eq "fakeram_256x64"} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    switch -glob $ref {
        BUF* { dict incr counts buffers }
        INV* { dict incr counts inverters }
        TIE* { dict incr counts ties }
        DFF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $ref -> vt
    dict incr counts $vt
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set logic_cells [expr {$standard - [dict get $counts buffers] - [dict get $counts ties]}]
set counts_file [open $out_dir/counts.txt w]
dict for {name value} $counts { puts $counts_file [format "%-12s %d" $name $value] }
puts $counts_file [format "%-12s %d" synth_cells $standard]
puts $counts_file [format "%-12s %d" logic_cells $logic_cells]
puts $counts_file [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / $standard}]]
puts $counts_file [format "%-12s %.1f" area_um2 $area]
puts $counts_file [format "%-12s %.1f" cell_um2 [expr {$area - $macro_area}]]
close $counts_file
puts "synth: counts in $out_dir/counts.txt"

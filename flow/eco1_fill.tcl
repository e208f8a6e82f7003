# ECO fill and hand-over to the flow's finish

source [file dirname [info script]]/eco1_common.tcl
eco_read eco1_7_route

# Fill the rows again and tie every new cell to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the block as the fill stage of this variant, which the flow's own
# targets then finish
write_db $::eco_results/6_1_fill.odb
write_sdc -no_timestamp $::eco_results/6_1_fill.sdc
file copy -force $::eco_results/6_1_fill.sdc $::eco_results/5_route.sdc
puts "eco: wrote 6_1_fill.odb and its constraints"

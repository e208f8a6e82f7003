# ECO start from the routed 1.0 block

source [file dirname [info script]]/eco1_common.tcl
set source $::env(ECO_FROM)

# Read the routed block and take the fill cells out
read_db $source/6_final.odb
remove_fillers
file copy -force $source/6_final.sdc $::eco_results/eco1.sdc

# Note the block as it stands, for the figures and the routing step
write_snapshot $::eco_results/eco1_base.txt
puts "eco: [llength [[ord::get_db_block] getInsts]] cells of 1.0 without fill"
eco_write eco1_1_clean

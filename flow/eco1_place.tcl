# ECO placement

source [file dirname [info script]]/eco1_common.tcl
eco_read eco1_4_clock

place_only [eco_cells]
check_placement -verbose
eco_write eco1_5_place

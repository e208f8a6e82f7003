# Die and core outline

# Cells 8201.6 um2 with scan, macros 6320.2 um2, utilization 54.12 %
export OUTLINE_CELL_AREA = 8201.6
export OUTLINE_MACRO_AREA = 6320.2
export OUTLINE_UTILIZATION = 0.54
export DIE_AREA = 0 0 117.450 234.900
export CORE_AREA = 1.080 1.080 116.370 233.820

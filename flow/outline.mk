# Die and core outline

# Cells 7243.2 um2 with scan, macros 6320.2 um2, utilization 54.02 %
export OUTLINE_CELL_AREA = 7243.2
export OUTLINE_MACRO_AREA = 6320.2
export OUTLINE_UTILIZATION = 0.54
export DIE_AREA = 0 0 113.670 227.340
export CORE_AREA = 1.080 1.080 112.590 226.260

# Banjul-ITIC functional mode, 1,100 MHz speed grade

# Read clock period, set here alone for the grade
set read_period 909

# Common constraints, by a path from the project root, where every tool runs,
# because the flow reads copies of this file from folders of its own
source constraints/func_common.sdc

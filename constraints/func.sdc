# Banjul-ITIC functional mode, 1,000 MHz read clock

# Read clock period of releases 1.0 and 1.1
set read_period 1000

# Common constraints, by a path from the project root, where every tool runs,
# because the flow reads copies of this file from folders of its own
source constraints/func_common.sdc

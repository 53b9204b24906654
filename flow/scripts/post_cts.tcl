# TIMING AFTER THE TREE
# Port budgets need the tree's mean arrival, so the SDC is read again with the tree marked built
set ::clock_tree_built 1
read_sdc $::env(ESU_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

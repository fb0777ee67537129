# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(SSI_SDC)
repair_timing_helper
detailed_placement

# After the clock trees: read the constraints with the trees built, then repair

# The port budgets count from the mean clock arrival at the registers, which
# the signoff SDC helper computes only once the tree exists.
set ::clock_tree_built 1
source $::env(L2CORR_SDC)

# Leave the scan enable free here, so that the shift paths from each scan flop
# to the next get their hold repair too. The sign-off modes hold it by case
# analysis.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

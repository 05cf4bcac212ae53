# After the clock trees: drive the core root, read the constraints again, repair

# Drive the core_clk tree from a strong buffer at its root gate
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_drive.tcl
detailed_placement

# The port budgets count from the mean clock arrival at the registers, which
# the signoff SDC helper computes only once the tree exists.
set ::clock_tree_built 1
source $::env(L2CORR_SDC)

# Leave the test controls free here, so that the scan enable and test mode nets
# get their buffer trees (placement saw them as constants and left 13,834 and
# 18 loads on the ports) and the shift paths from each scan flop to the next get
# their hold repair. The sign-off modes hold both by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
detailed_placement

# Take the non-default rules off the clock nets, because the incremental global
# route of the repair after global routing stopped on a negative edge usage
# (GRT-0228) with them in place.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "cts_post: non-default rule taken off $ndr_nets nets"

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

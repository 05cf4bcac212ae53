# After the clock trees: drive the core root, read the constraints again, repair

# Estimate clock wires with Metal4's resistance and capacitance
# The platform's clock wire estimate put run 15's gated core_clk tree at a mean
# of 2.754 ns, against 2.230 ns with the sign-off parasitics, and its delay
# chains, which are mostly cells, only 0.27 ns late. The balance of the
# free-running branch then left that branch 0.27 ns behind the gated tree. With
# Metal4's values, on which the router laid most of the tree, the same tree
# read 2.305 ns.
set_wire_rc -clock -layer Metal4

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
repair_design_helper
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

# Give the capture strips of the product SRAMs their own last tree buffers
# A buffer of the tree's last levels that drives loads in a strip across the
# SRAM above it gets a copy beside them (see clock_strips.tcl), before the SRAM
# taps are planned on the tree.
source $::env(FLOW_DIR)/clock_strips.tcl
split_strip_clocks cts_post
detailed_placement

# Give each SRAM clock pin its lead on the flops around it
source $::env(FLOW_DIR)/sram_taps.tcl
estimate_parasitics -placement
make_sram_taps cts_post [plan_sram_taps cts_post 0.10 0.05 0.30]
detailed_placement

# Buffer register clock pins with a slow edge
# Sign-off holds register clock pins to 150 ps at the typical corner, where the
# slew is about 0.8 of the slow corner's. A pin over 0.14 ns at the slow corner
# gets a leaf buffer of its own, which leaves about 0.04 ns for the routed wires.
estimate_parasitics -placement
set leaf_buffers 0
foreach pin [all_registers -clock_pins] {
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$db_inst getMaster] isBlock]} continue
  if {[get_property $pin slew_max] < 0.14} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set base [string map {. _ [ _ ] _ $ _ \\ {}} [$db_inst getName]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_full_name $pin]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 3780}]]] \
    -buffer_name ${base}_leaf -net_name ${base}_leaf_clock
  incr leaf_buffers
}
puts "cts_post: $leaf_buffers register clock pins given a leaf buffer"
detailed_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

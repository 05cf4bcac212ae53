# Repair round on the routed repair

# The reroute moves wires that the repair timed on the sign-off parasitics, and
# in run 17 it took 0.205 ns of setup off a repaired path. The routed database
# is extracted with the platform's rules and timed, and what fell short is
# repaired and routed once more. A second round is left out, because each
# costs a detailed route and an antenna repair of about 15 minutes each.
set block [ord::get_db_block]

# Extract the routed database in a session of its own
# OpenRCX adds off-grid jogs at the pins to the wires that it extracts, and the
# next detailed route stopped on them (DRT-1010), so it reads a copy.
set spef $::env(RESULTS_DIR)/eco_routed.spef
write_db $::env(RESULTS_DIR)/eco_routed.odb
set extract_script [open $::env(RESULTS_DIR)/eco_routed_extract.tcl w]
puts $extract_script "read_db $::env(RESULTS_DIR)/eco_routed.odb"
puts $extract_script "define_process_corner -ext_model_index 0 X"
puts $extract_script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $extract_script "write_spef $spef"
close $extract_script
exec openroad -no_init -threads 1 -exit $::env(RESULTS_DIR)/eco_routed_extract.tcl >@ stdout 2>@ stderr
file delete $::env(RESULTS_DIR)/eco_routed.odb

# Scale the wire capacitance to the max and min RC corners
# Sign-off times the slow corner with 1.12 times the extracted capacitance and
# the fast corner with 0.88 times it (the C_UNIT of its SPEF). Read at the
# nominal value, run 17's repaired database showed 0.36 ns more setup slack
# than sign-off found, and scaled it read the same -0.097 ns.
exec sed -e {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} $spef > $spef.slow
exec sed -e {s/^\*C_UNIT 1 PF$/*C_UNIT 0.88 PF/} $spef > $spef.fast
read_spef -corner slow $spef.slow
read_spef -corner fast $spef.fast
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [llength [eco_violators $::env(REPORTS_DIR)/eco_routed_electrical.rpt]]
incr electrical [llength [eco_fanout_violators $::env(REPORTS_DIR)/eco_routed_fanout.rpt]]
puts [format "eco: routed, setup %.3f ns, hold %.3f ns, %d pins over slew, capacitance or fanout on the extracted wires" \
  $setup $hold $electrical]
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$setup < 0.05 || $hold < 0.01 || $electrical > 0} {
  set before [eco_snapshot]
  set ::lane_new_since $before

  # Repair on the extracted wires what falls short, and nothing else: the pins
  # over a limit less 5%, setup below 0.05 ns and hold below the flow's margin.
  # In run 19 a repair_design with margins of 10% on every net took 199 nets
  # here.
  global_route -start_incremental
  eco_mend_electrical routed 2 0.05
  eco_repair_timing 0.05
  source $::env(FLOW_DIR)/eco_lanes.tcl
  detailed_placement
  check_placement -verbose

  # Route every net whose cells are new, moved or resized again
  set touched [eco_touched_nets $before]
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: routed, [dict size $touched] nets to route again"
  global_route -end_incremental
  # A repair that changed nothing needs no detailed route, which costs about
  # fifteen minutes however few nets it takes (run 18's routed round touched none).
  if {[dict size $touched] > 0} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args
    for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
      repair_antennas
      detailed_route {*}$route_args
    }
  }
}

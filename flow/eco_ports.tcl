# Port buffer repair of the repaired database

# The post-route repair of run 16 buffered each scan output on its whole net,
# so the logic behind the last flop of a chain was fed from the buffer at the
# die edge (-0.391 ns at the slow corner). The stage moves those loads back to
# the buffer's input, routes the changed nets again and mends the one antenna
# that the repair's three rounds left.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Take the logic off the output port buffers
set touched [dict create]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} continue
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match *_port* [$buffer getName]]} continue
  set input_net [[$buffer findITerm A] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] eq $buffer || ![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $input_net
    dict set touched [$port_net getName] $port_net
    dict set touched [$input_net getName] $input_net
    incr moved
  }
}
puts "eco_ports: $moved loads moved off [expr {[dict size $touched] / 2}] output port buffers"

# Route the changed nets again
remove_fillers
global_route -start_incremental
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_ports_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Mend antennas, fill and write the database
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_ports_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

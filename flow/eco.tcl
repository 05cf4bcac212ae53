# Post-route repair of the final database

# The sign-off timing of run 12 found slew, capacitance, setup and hold misses
# that the flow's estimates had not shown, most of them on SRAM pins. This
# stage repairs them on the routed database with the sign-off parasitics, routes
# only what changed, and writes the result as the fill database of its own
# flow variant, from which the final report and the GDS are made again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Read the constraints with the tree built, the test controls left free
set ::clock_tree_built 1
source $::env(L2CORR_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# Note every instance's place and master before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Buffer each SRAM clock pin whose slew is over its limit at the fast corner
# The repair below leaves clock nets alone.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/$name]
    set slew [get_property $pin slew_max]
    if {$slew < 0.30} continue
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set outside [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 20000 : [$box yMax] + 20000}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list [get_full_name $pin]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $outside]] \
      -buffer_name [string map {. _} [$inst getName]]_${name}_drive -net_name [string map {. _} [$inst getName]]_${name}
    puts [format "eco: buffer at %s/%s, slew %.3f ns" [$inst getName] $name $slew]
  }
}

# Buffer the ports that meet logic directly
# The chains were stitched after the flow buffered the ports, so the scan ports
# reach their first and last flops without a buffer.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_antenna* [$master getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name [string map {[ _ ] _} [$bterm getName]]_port -net_name [string map {[ _ ] _} [$bterm getName]]_port
  incr port_buffers
}
puts "eco: $port_buffers ports buffered"

# Buffer register clock pins with a slow edge
# Sign-off holds clock pins to 150 ps at the typical corner. A slew of 0.22 ns at
# the slow corner is about that.
set clock_pin_buffers 0
foreach pin [all_registers -clock_pins] {
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$db_inst getMaster] isBlock]} continue
  if {[get_property $pin slew_max] < 0.22} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_full_name $pin]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 3780}]]] \
    -buffer_name [string map {. _ [ _ ] _ $ _ \\ {}} [$db_inst getName]]_clock_drive \
    -net_name [string map {. _ [ _ ] _ $ _ \\ {}} [$db_inst getName]]_clock
  incr clock_pin_buffers
}
puts "eco: $clock_pin_buffers register clock pins buffered"

# Repair slew, capacitance, setup and hold
repair_design -verbose
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Take the wires off every net whose cells are new, moved or resized
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# Route the nets at each DRC marker of the sign-off run again too
# A net is taken when the box of its terminals holds the marker.
set report [open $::env(ECO_SIGNOFF_REPORT)]
set markers [regexp -all -inline {at \(([0-9.]+), ([0-9.]+)\)} [read $report]]
close $report
foreach {match marker_x marker_y} $markers {
  set x [ord::microns_to_dbu $marker_x]
  set y [ord::microns_to_dbu $marker_y]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} continue
    set box [$net getTermBBox]
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      dict set touched [$net getName] $net
    }
  }
  puts "eco: nets at the DRC marker ($marker_x, $marker_y) routed again"
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets, repair antennas, and fill the rows again
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

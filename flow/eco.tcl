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

# Time the scan ports too
# The functional constraints cut them, so a trial repair left a shift-mode hold
# miss on scan_in[17] (-0.020 ns at the fast corner). With the cut removed they
# are timed against the clocks of their chains, as in shift.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $::env(FLOW_DIR)/sram_taps.tcl
source $::env(FLOW_DIR)/eco_mend.tcl
set eco_serial 0

# Note every instance's place and master before the repair. The lane moves
# take only the buffers that the repair makes.
set before [eco_snapshot]
set ::lane_new_since $before

# Report the SRAM clock leads
# The tree stage builds the SRAM clock branches. The repair moves no SRAM clock
# pin: in run 19 it moved u_prod0's onto a tap that its estimate put at
# 3.019 ns, later than before, on a routed database whose setup was met. The
# leads on the sign-off parasitics are reported for the run's record only.
plan_sram_taps eco 0.10 -1e9 1e9

remove_fillers
global_route -start_incremental

# Move the clock buffers off the ends of the rails
# Their nets and any neighbour that the detailed placement shifts count as
# touched and are routed again (see clock_rails.tcl).
source $::env(FLOW_DIR)/clock_rails.tcl
set rail_moved [rail_move_clock_buffers eco]

# Buffer the ports that meet logic directly
# The chains were stitched after the flow buffered the ports, so the scan ports
# reach their first and last flops without a buffer. A hold repair's delay
# cell at a port counts as its buffer, as sign-off counts it: a second round on
# run 20's repaired database, which did not count them, put 22 more buffers
# between ports and the delay cells that the first round's hold repair had put
# there.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]] &&
        ![string match sg13g2_antenna* [$master getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
  set name [string map {[ _ ] _} [$bterm getName]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    # Put the buffer between the net and the port alone. A scan output shares
    # its net with the logic behind the last flop of its chain, and in run 16 a
    # buffer on the whole net sent that logic to the die edge and back
    # (-0.391 ns from u_l1.offset[7] through scan_out[13]).
    # Name the net apart from the buffer, since a netlist cannot hold an
    # instance and a wire of one name (run 17's netlist stopped Yosys so).
    set port_net [odb::dbNet_create $block ${name}_port_net]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_port]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_port -net_name ${name}_port
  }
  incr port_buffers
}
global_connect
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

# Strengthen the far drivers of SRAM inputs near their slew limit
# An SRAM input allows 0.595 ns of slew at the slow corner. In run 17 a
# placement buf_2 drove u_prod1.u_mem/A_DIN[3] over 342 um, within the limit as
# first routed and at 1.524 ns once this repair had routed the net again. A
# driver over 250 um from an SRAM input whose slew is above 80% of the limit
# (0.476 ns) on the sign-off parasitics becomes a sg13g2_buf_16, or gets one
# beside it; the others stay on their wires, since run 19 sized 77 such drivers
# that were within the limit and routed their nets again. Buffers at the pins
# are not possible: the product channels are blocked for placement outside the
# capture strip, which is full at the west ends (DPL-0036 in two trials). A
# driver within 40 um of an SRAM stands in such a strip, where a bigger cell
# found no legal site either, so it is left alone.
set sram_drivers [dict create]
set sram_bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu 40.0]
  lappend sram_bands [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set sram_strip_drivers 0
set sram_near_limit 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [tap_driver $net]
    if {$driver eq "" || [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) < [ord::microns_to_dbu 250.0]} continue
    if {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max] < 0.8 * 0.595} continue
    incr sram_near_limit
    set in_strip 0
    foreach band $sram_bands {
      lassign $band x0 y0 x1 y1
      if {$x0 <= $driver_x && $driver_x <= $x1 && $y0 <= $driver_y && $driver_y <= $y1} { set in_strip 1 }
    }
    if {$in_strip} {
      incr sram_strip_drivers
      continue
    }
    dict set sram_drivers [$net getName] $driver
  }
}
set sram_sized 0
set sram_buffered 0
foreach net_name [dict keys $sram_drivers] {
  set driver [dict get $sram_drivers $net_name]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_([0-9]+)$} $master match size]} {
    if {$size < 16} {
      eco_replace $inst sg13g2_buf_16
      incr sram_sized
    }
  } else {
    incr eco_serial
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name -location [eco_beside $driver] \
      -buffer_name eco_sram_$eco_serial -net_name eco_sram_${eco_serial}_net
    incr sram_buffered
  }
}
puts "eco: $sram_near_limit SRAM input pins over 80% of their slew limit and driven from over 250 um:\
  $sram_sized drivers sized up, $sram_buffered buffered, $sram_strip_drivers left to drivers in a capture strip"

# Mend the pins over a slew or capacitance limit
# The margin of 5% covers the rerouting of a mended net; nets within it keep
# their wires. In run 19 margins of 20% and 10% took 186 nets in the first round
# where sign-off had found 13 pins over a limit.
eco_mend_electrical first 3 0.05

# Repair setup and hold on the sign-off parasitics
# Setup is repaired only below 0.10 ns: run 19's routed database met it at
# +0.283 ns on these parasitics. Hold is repaired to the flow's margin.
eco_repair_timing 0.10

# A buffer that the repair made may stand in one product channel and drive
# another, so the lane moves are made on the repair's own buffers.
source $::env(FLOW_DIR)/eco_lanes.tcl
detailed_placement
check_placement -verbose
rail_report_moved eco $rail_moved
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Take the wires off every net whose cells are new, moved or resized
set touched [eco_touched_nets $before]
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
source $::env(FLOW_DIR)/eco_routed.tcl
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

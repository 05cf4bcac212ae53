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
report_check_types -max_slew -max_capacitance -violators

# Note every instance's place and master before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Plan the SRAM clock taps
# The tree stage gave every SRAM clock pin a lead of 0.05 to 0.30 ns on the
# estimated wires. A pin that the sign-off parasitics put under 0.05 ns is moved
# again, to a target lead of 0.10 ns.
source $::env(FLOW_DIR)/sram_taps.tcl
set sram_taps [plan_sram_taps eco 0.10 0.05 1e9]

remove_fillers
global_route -start_incremental

# Move the SRAM clock pins to their taps
make_sram_taps eco $sram_taps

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

source $::env(FLOW_DIR)/eco_lanes.tcl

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

# Repair slew and capacitance on the sign-off parasitics
# repair_design did not mend these in run 13: the product SRAMs' data inputs
# kept up to 1.0 ns of slew (limit 0.6 ns) and their data outputs drove up to
# 99 fF (limit 64). Each net with a pin over its limit is mended here once: an
# SRAM output or a driver that cannot grow gets a buffer beside it, a buffer
# or inverter is made stronger, and a load that is still over the limit behind
# the strongest buffer gets a buffer of its own beside it.
proc eco_violators {file} {
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set pins {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match pin]} {
      lappend pins $pin
    }
  }
  close $report
  return [lsort -unique $pins]
}
# Resize a cell, a dont_touch one too (run 19's lane buffers were dont_touch
# up to global routing)
proc eco_replace {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $master
  $inst setDoNotTouch $kept
}
# A place beside a pin, outside the macro or cell that holds it
proc eco_beside {iterm} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
    set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    set step 8000
    switch $side {
      0 { set y [expr {[$box yMin] - $step}] }
      1 { set y [expr {[$box yMax] + $step}] }
      2 { set x [expr {[$box xMin] - $step}] }
      3 { set x [expr {[$box xMax] + $step}] }
    }
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
# Strengthen the far drivers of SRAM inputs
# An SRAM input allows 0.595 ns of slew at the slow corner. In run 17 a
# placement buf_2 drove u_prod1.u_mem/A_DIN[3] over 342 um, within the limit as
# first routed and at 1.524 ns once this repair had routed the net again. Every
# driver over 250 um from an SRAM input becomes a sg13g2_buf_16, or gets one
# beside it. Buffers at the pins are not possible: the product channels are
# blocked for placement outside the capture strip, which is full at the west
# ends (DPL-0036 in two trials). A driver within 40 um of an SRAM stands in such
# a strip, where a bigger cell found no legal site either, so it is left alone.
set serial 0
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
    incr serial
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name -location [eco_beside $driver] \
      -buffer_name eco_sram_$serial -net_name eco_sram_${serial}_net
    incr sram_buffered
  }
}
puts "eco: [dict size $sram_drivers] SRAM input nets driven from over 250 um: $sram_sized drivers sized up, $sram_buffered buffered,\
  $sram_strip_drivers pins left to drivers in a capture strip"

# Mend every net within 20% of the cells' slew limit and 10% of a 300 fF
# capacitance limit. In run 15 the rounds mended every net over a limit on the
# sign-off parasitics, and after the reroute nine pins were still over slew and
# three over capacitance.
set_max_transition [expr {0.8 * 2.507}] [current_design]
set_max_capacitance 0.27 [current_design]
# A stronger buffer loads the net before it more, so the check is repeated
# until no net is over its limit, for at most three rounds.
set buffered_drivers [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set electrical_nets [dict create]
  set unresolved 0
  foreach name [eco_violators $::env(REPORTS_DIR)/eco_electrical_$round.rpt] {
    # Leave the ports to their new buffers, whose nets still carry the old
    # wire's parasitics
    if {[get_ports -quiet $name] ne ""} continue
    # The report prints instance names without their escapes
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set slash [string last / $name]
      set escaped [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]][string range $name $slash end]
      set pin [get_pins -quiet $escaped]
    }
    if {$pin eq ""} {
      puts "eco: pin $name of the report not found"
      incr unresolved
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # Skip a driver that feeds only its new buffer, whose net keeps the old wire's parasitics
    if {[dict exists $buffered_drivers [$net getName]]} continue
    dict lappend electrical_nets [$net getName] [list $iterm [get_full_name $pin]]
  }
  if {$unresolved} {
    utl::error FLW 932 "eco: $unresolved pins of the electrical report not found"
  }
  set sized 0
  set driver_buffers 0
  set load_buffers 0
  foreach net_name [dict keys $electrical_nets] {
    set net [$block findNet $net_name]
    set driver [tap_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    incr serial
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master match kind size] && $size < 16} {
      set bigger [expr {$size <= 4 ? 8 : 16}]
      eco_replace $inst sg13g2_${kind}_$bigger
      incr sized
    } elseif {[regexp {^sg13g2_(buf|inv)_16$} $master]} {
      foreach entry [dict get $electrical_nets $net_name] {
        lassign $entry iterm pin_name
        if {![$iterm isInputSignal]} continue
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin_name] \
          -location [eco_beside $iterm] -buffer_name eco_load_$serial -net_name eco_load_${serial}_net
        incr load_buffers
        incr serial
      }
    } else {
      set cell [expr {[[$inst getMaster] isBlock] ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      insert_buffer -buffer_cell $cell -net $net_name -location [eco_beside $driver] \
        -buffer_name eco_drive_$serial -net_name eco_drive_${serial}_net
      dict set buffered_drivers [[$driver getNet] getName] 1
      incr driver_buffers
    }
  }
  puts "eco: round $round, [dict size $electrical_nets] nets over a slew or capacitance limit: $sized drivers sized up,\
    $driver_buffers buffered at the driver, $load_buffers loads buffered"
  if {[dict size $electrical_nets] == 0} break
}

# Repair setup and hold on the sign-off parasitics
# Setup is repaired to 0.25 ns, because in run 17 a path repaired to +0.108 ns
# here read -0.097 ns once its nets were routed again.
set ::env(SETUP_SLACK_MARGIN) 0.25
repair_timing_helper -setup
repair_timing_helper -hold
# Repair slew, capacitance and fanout last, on parasitics estimated from the
# placement for every net: with the sign-off parasitics, the nets that the
# repair makes have no wires, and the fanout buffers of the first repair drove
# up to 457 fF against a limit of 300. The margins of 20% cover what the
# placement estimate misses (a fanout buffer of a trial repair drove 330 fF). The
# global route's estimate needs a full global route, which the incremental
# one is not.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose
# The repairs above may string buffers from one product channel to the next
# again, so the lane moves are made once more on what they left.
source $::env(FLOW_DIR)/eco_lanes.tcl
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach tap $sram_taps {
  lassign $tap inst name
  set pin [get_pins [$inst getName]/$name]
  puts [format "eco: %s/%s now at %.3f ns, slew %.3f ns (estimated wires)" [$inst getName] $name \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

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
source $::env(FLOW_DIR)/eco_routed.tcl
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

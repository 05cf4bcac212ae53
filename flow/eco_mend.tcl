# Procedures of the post-route repair

# The repair mends only what the timing on the sign-off parasitics finds, so
# that the nets that it routes again are few. In run 19 a repair that mended
# every net within 20% of a limit, and then ran repair_design on placement
# estimates, routed 4,050 nets again and took setup from +0.283 ns to -0.266 ns.

# The pins over a slew or capacitance limit, as the report gives them
proc eco_violators {file} {
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set pins {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[string first (VIOLATED) $line] < 0} continue
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+.*\(VIOLATED\)} $line match pin]} {
      utl::error FLW 934 "eco: unparsed line of the slew and capacitance report: $line"
    }
    lappend pins $pin
  }
  close $report
  return [lsort -unique $pins]
}

# The loads of a driver's net, antenna diodes left out, as {distance x y name}
proc eco_fanout_loads {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found driver_x driver_y
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $load direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $load]
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [get_full_name $load]]
  }
  return $loads
}

# The driver pins over their fanout limit, as sign-off counts it
# OpenSTA counts an antenna diode as a load, and sign-off does not: on run 20's
# repaired database OpenSTA listed 24 drivers over the limit of 8, and sign-off
# one. A driver is listed when its loads without the diodes exceed the limit.
# The slack column is blank where a driver is one load over (run 23's report,
# "u_reg_bridge.swap_idle_held[0]$_DFF_PN0_/Q  8  9  (VIOLATED)"), so it is not
# read, and a violator line that does not parse stops the stage.
proc eco_fanout_violators {file} {
  sta::redirect_file_begin $file
  report_check_types -max_fanout -violators
  sta::redirect_file_end
  set pins {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[string first (VIOLATED) $line] < 0} continue
    if {![regexp {^(\S+)\s+([0-9]+)\s+[0-9]+\s+.*\(VIOLATED\)} $line match name limit]} {
      utl::error FLW 935 "eco: unparsed line of the fanout report: $line"
    }
    if {[get_ports -quiet $name] ne ""} continue
    set pin [eco_report_pin $name]
    if {$pin eq ""} {
      utl::error FLW 933 "eco: pin $name of the fanout report not found"
    }
    if {[llength [eco_fanout_loads $pin]] > $limit} {
      lappend pins $name
    }
  }
  close $report
  return [lsort -unique $pins]
}

# Split the loads of each net whose driver is over its fanout limit
# In run 20 the buffer of the port scan_out[6] became the ninth load of the
# last flop of chain 6, whose Q already drove eight gates (limit 8). The half
# of the loads farthest from the driver get a sg13g2_buf_4 at their centre.
proc eco_mend_fanout {tag round} {
  global eco_serial
  set split 0
  foreach name [eco_fanout_violators $::env(REPORTS_DIR)/eco_${tag}_fanout_$round.rpt] {
    set pin [eco_report_pin $name]
    set loads [lsort -real -decreasing -index 0 [eco_fanout_loads $pin]]
    set moved [lrange $loads 0 [expr {([llength $loads] + 1) / 2 - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $moved {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set count [llength $moved]
    incr eco_serial
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $moved {lindex $load 3}] \
      -location [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]] \
      -buffer_name eco_${tag}_fanout_$eco_serial -net_name eco_${tag}_fanout_${eco_serial}_net
    puts "eco: $tag round $round, $name drives [llength $loads] loads besides antenna diodes:\
      $count moved behind eco_${tag}_fanout_$eco_serial"
    incr split
  }
  return $split
}

# Resize a cell, a dont_touch one too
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

# The sta pin of a name in the report, which prints instance names without
# their escapes
proc eco_report_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set slash [string last / $name]
    set escaped [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]][string range $name $slash end]
    set pin [get_pins -quiet $escaped]
  }
  return $pin
}

# Mend the nets with a pin over its slew or capacitance limit
# The design's slew limit, the cells' default of 2.507 ns, is tightened by the
# margin given (a fraction) while the violators are listed, so that a pin just
# inside it on the extracted wires is mended too. The capacitance limits are
# the cells' own (300 fF on most outputs, more on the large buffers, 64 fF on
# the SRAM outputs) and the SRAM inputs' slew limit is their own (0.595 ns), as
# sign-off judges them. A design-wide capacitance limit of 270 fF, as run 19's
# repair set, held every large buffer to it and listed 145 nets where sign-off
# found 11 pins over their limits. Each net is mended once a round:
# an SRAM output or a driver that cannot grow gets a buffer beside it, a buffer
# or inverter is made stronger, and a load that is still over the limit behind
# the strongest buffer gets a buffer of its own beside it. A net whose new
# buffer has no extracted wire yet cannot be judged again, so its driver is
# left alone in later rounds. Returns the number of nets mended.
proc eco_mend_electrical {tag rounds margin} {
  global eco_serial
  set block [ord::get_db_block]
  set_max_transition [expr {(1.0 - $margin) * 2.507}] [current_design]
  set buffered_drivers [dict create]
  set mended 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set split [eco_mend_fanout $tag $round]
    incr mended $split
    set electrical_nets [dict create]
    set unresolved 0
    foreach name [eco_violators $::env(REPORTS_DIR)/eco_${tag}_electrical_$round.rpt] {
      # Leave the ports to their new buffers, whose nets still carry the old
      # wire's parasitics
      if {[get_ports -quiet $name] ne ""} continue
      set pin [eco_report_pin $name]
      if {$pin eq ""} {
        puts "eco: pin $name of the report not found"
        incr unresolved
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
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
      incr eco_serial
      if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master match kind size] && $size < 16} {
        set bigger [expr {$size <= 4 ? 8 : 16}]
        eco_replace $inst sg13g2_${kind}_$bigger
        incr sized
      } elseif {[regexp {^sg13g2_(buf|inv)_16$} $master]} {
        foreach entry [dict get $electrical_nets $net_name] {
          lassign $entry iterm pin_name
          if {![$iterm isInputSignal]} continue
          insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin_name] \
            -location [eco_beside $iterm] -buffer_name eco_${tag}_load_$eco_serial -net_name eco_${tag}_load_${eco_serial}_net
          incr load_buffers
          incr eco_serial
        }
      } else {
        set cell [expr {[[$inst getMaster] isBlock] ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        insert_buffer -buffer_cell $cell -net $net_name -location [eco_beside $driver] \
          -buffer_name eco_${tag}_drive_$eco_serial -net_name eco_${tag}_drive_${eco_serial}_net
        dict set buffered_drivers [[$driver getNet] getName] 1
        incr driver_buffers
      }
    }
    puts "eco: $tag round $round, [dict size $electrical_nets] nets over a capacitance limit or a slew limit less\
      [expr {round($margin * 100)}]%: $sized drivers sized up, $driver_buffers buffered at the driver, $load_buffers loads buffered"
    incr mended [dict size $electrical_nets]
    if {[dict size $electrical_nets] == 0 && $split == 0} break
  }
  set_max_transition 2.507 [current_design]
  return $mended
}

# Every instance's place and master
proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# The nets whose cells are new, moved or resized since the snapshot
proc eco_touched_nets {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  return $touched
}

# Repair setup only where it misses the margin given, and hold to the flow's
# hold margin. A setup repair at a margin above the worst slack changes
# nothing, so it is skipped, and so is a hold repair with nothing to mend.
proc eco_repair_timing {setup_margin} {
  set ::env(SETUP_SLACK_MARGIN) $setup_margin
  if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing_helper -setup
  } else {
    puts [format "eco: setup %.3f ns, at or above the margin of %.2f ns, not repaired" [sta::worst_slack -max] $setup_margin]
  }
  if {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
    repair_timing_helper -hold
  } else {
    puts [format "eco: hold %.3f ns, at or above the margin of %.2f ns, not repaired" [sta::worst_slack -min] $::env(HOLD_SLACK_MARGIN)]
  }
}

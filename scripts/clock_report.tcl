# Clock insertion and skew

# Usage: openroad -no_init -exit scripts/clock_report.tcl with CHECK_ODB,
# CHECK_SDC, CLOCK_CORNER (slow or fast) and CLOCK_REPORT set, and CHECK_SPEF
# for a routed database. One corner is loaded per session, because with both
# loaded the fast latencies took slow delays in places.
set corner $::env(CLOCK_CORNER)
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
if {![dict exists $cell_views $corner]} {
  puts "clock_report: FAIL unknown corner $corner"
  exit 1
}
set insertion_limit 2.7
set skew_limits {core_clk 0.6 smp_clk 0.8 ref_clk 0.8 ring_clk 0.8}
set neighbour_distance 150.0

# Load the database with this corner's views
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_views $corner].lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file isfile $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
    puts "clock_report: FAIL missing $::env(CHECK_SPEF)"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_report: $::env(CHECK_ODB) at $corner, parasitics $parasitics"

# Time the tree without derates, so that the spread is the tree's own
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
report_worst_slack -max

# Collect each clock's sinks and their arrivals
# Clock gates are part of the tree, not sinks.
set block [ord::get_db_block]
set failed 0
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock\tcorner\tsinks\tsrams\tinsertion_ns\tearliest_ns\tskew_ns\tskew_limit_ns\tverdict"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set srams {}
  foreach pin [all_registers -clock $name -clock_pins] {
    # Take a macro's pin only under the clock that reaches it
    set pin_clocks {}
    foreach pin_clock [get_property $pin clocks] {
      lappend pin_clocks [get_name $pin_clock]
    }
    if {$name ni $pin_clocks} continue
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match *lgcp* [[$db_inst getMaster] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {[[$db_inst getMaster] isBlock]} {
      lappend srams [list [get_full_name $pin] $arrival $db_inst]
    }
    lappend arrivals [list [get_full_name $pin] $arrival $db_inst]
  }
  if {[llength $arrivals] == 0} {
    puts "clock_report: FAIL $name reaches no sink"
    incr failed
    continue
  }
  set sorted [lsort -real -index 1 $arrivals]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set insertion [lindex $latest 1]
  set skew [expr {$insertion - [lindex $earliest 1]}]
  set skew_limit [dict get $skew_limits $name]
  set ok [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
  if {!$ok} { incr failed }
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts [format "clock_report: %s %s %s sinks %d (SRAM %d), insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    $verdict $name $corner [llength $arrivals] [llength $srams] $insertion $insertion_limit $skew $skew_limit]
  puts "clock_report:   earliest [lindex $earliest 0] [format %.3f [lindex $earliest 1]], latest [lindex $latest 0] [format %.3f $insertion]"
  puts $report [format "%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.1f\t%s" $name $corner [llength $arrivals] [llength $srams] \
    $insertion [lindex $earliest 1] $skew $skew_limit $verdict]

  # Compare each SRAM with the flops around it
  foreach sram $srams {
    lassign $sram sram_pin sram_arrival sram_inst
    set box [$sram_inst getBBox]
    set sum 0.0
    set count 0
    foreach sink $arrivals {
      set inst [lindex $sink 2]
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
      set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
      if {[ord::dbu_to_microns [expr {max($dx, $dy)}]] <= $neighbour_distance} {
        set sum [expr {$sum + [lindex $sink 1]}]
        incr count
      }
    }
    if {$count == 0} {
      puts "clock_report:   SRAM $sram_pin [format %.3f $sram_arrival] ns, no flop within $neighbour_distance um"
      continue
    }
    set lead [expr {$sum / $count - $sram_arrival}]
    puts [format "clock_report:   SRAM %s %.3f ns, %.3f ns ahead of the mean of %d flops within %.0f um" \
      $sram_pin $sram_arrival $lead $count $neighbour_distance]
  }
}
close $report

if {$failed} {
  puts "clock_report: FAIL $failed clocks out of their limits at $corner"
  exit 1
}
puts "clock_report: PASS every clock within its limits at $corner"

# Constraint, macro and supply check

# Usage: openroad -exit scripts/check_placed.tcl with CHECK_ODB, CHECK_SDC and CORE_AREA set
set odb_file $::env(CHECK_ODB)
set sdc_file $::env(CHECK_SDC)
set checks_failed 0
set checks_passed 0

proc verdict {name ok message} {
  global checks_failed checks_passed
  if {$ok} {
    incr checks_passed
    puts "check_placed: PASS $name $message"
  } else {
    incr checks_failed
    puts "check_placed: FAIL $name $message"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}]
}

# Load the placed database with the slow views
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram_lib_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $sram_lib_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                   $sram_lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $odb_file
puts "check_placed: read $odb_file"

# Make every object query fail when it matches nothing, then read the SDC
set empty_queries {}
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $finder strict_$finder
  proc $finder {args} [string map [list FINDER $finder] {
    set found [strict_FINDER {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::empty_queries "FINDER $args"
    }
    return $found
  }]
}
set read_failed [catch {read_sdc $sdc_file} read_message]
verdict sdc_read [expr {!$read_failed}] "reading [file tail $sdc_file] $read_message"
verdict sdc_matches [expr {[llength $empty_queries] == 0}] \
  "[llength $empty_queries] queries match nothing [join $empty_queries {; }]"

# Check every endpoint, port and clock
# An endpoint that this mode's exceptions leave untimed (the first flop of a
# chain in func, an input register in shift) is listed for the check across modes.
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
set unconstrained {}
set others 0
foreach problem $problems {
  if {[string match "*unconstrained endpoints*" [lindex $problem 0]]} {
    set unconstrained [lrange $problem 1 end]
    continue
  }
  incr others
  puts "check_placed:   [lindex $problem 0]"
  foreach object [lrange $problem 1 10] {
    puts "check_placed:     $object"
  }
}
verdict constrained [expr {$others == 0}] "$others kinds of ports or clocks without constraints"
if {[info exists ::env(CHECK_ENDPOINTS)]} {
  set list_file [open $::env(CHECK_ENDPOINTS) w]
  puts $list_file [join $unconstrained "\n"]
  close $list_file
  puts "check_placed: [llength $unconstrained] endpoints untimed in this mode, written to $::env(CHECK_ENDPOINTS)"
} else {
  verdict endpoints [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4]"
}

# Macros: placed, inside the L, on the grid and apart
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core_points $::env(CORE_AREA)
set core_left [lindex $core_points 0]
set core_bottom [lindex $core_points 1]
set inner_x [lindex $core_points 2]
set inner_y [lindex $core_points 5]
set core_right [lindex $core_points 6]
set core_top [lindex $core_points 9]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set in_west [expr {$x0 >= $core_left && $x1 <= $inner_x && $y0 >= $core_bottom && $y1 <= $core_top}]
  set in_north [expr {$x0 >= $core_left && $x1 <= $core_right && $y0 >= $inner_y && $y1 <= $core_top}]
  set status [$inst getPlacementStatus]
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  if {!($in_west || $in_north) || $status ni {FIRM LOCKED COVER} || !$on_grid} {
    lappend illegal "[$inst getName] ($status at $x0 $y0)"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0} {
      set other_box [$other getBBox]
      if {[overlaps $box [um [$other_box xMin]] [um [$other_box yMin]] [um [$other_box xMax]] [um [$other_box yMax]]]} {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
verdict macros_legal [expr {[llength $macros] == 7 && [llength $illegal] == 0}] \
  "[llength $macros] SRAMs, [llength $illegal] illegal [join $illegal {; }]"

# Supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $unconnected] == 0}] "[llength $unconnected] supply pins on no net [lrange $unconnected 0 4]"
# Trace only the grid and the SRAMs on a global placement, whose cells are
# not yet on the rows and so cannot touch the rails
set grid_options {}
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"} {
  set grid_options -floorplanning
  puts "check_placed: global placement, cells are not traced to the rails"
}
foreach supply {VDD VSS} {
  set grid_failed [catch {check_power_grid -net $supply {*}$grid_options} grid_message]
  verdict grid_$supply [expr {!$grid_failed}] "check_power_grid $grid_message"
}

puts "check_placed: $checks_passed passed, $checks_failed failed"
if {$checks_failed} {
  exit 1
}

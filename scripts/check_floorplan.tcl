# Floorplan, scan and layer check

# Usage: openroad -exit scripts/check_floorplan.tcl with CHECK_ODB and PROJECT_DIR set
set odb_file $::env(CHECK_ODB)
set project $::env(PROJECT_DIR)
set checks_failed 0
set checks_passed 0

proc verdict {name ok message} {
  global checks_failed checks_passed
  if {$ok} {
    incr checks_passed
    puts "check_floorplan: PASS $name $message"
  } else {
    incr checks_failed
    puts "check_floorplan: FAIL $name $message"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}]
}

read_db $odb_file
set block [ord::get_db_block]
puts "check_floorplan: read $odb_file"

# Outline targets
set outline [exec python3 $project/flow/outline.py areas]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_polygon [$block getDieAreaPolygon]
set point_vector [$die_polygon getPoints]
set corners {}
for {set index 0} {$index < [$point_vector size]} {incr index} {
  set point [$point_vector get $index]
  lappend corners "[$point getX] [$point getY]"
}
set die_points [llength [lsort -unique $corners]]
lassign [exec python3 $project/flow/outline.py notch] notch_x0 notch_y0 notch_x1 notch_y1
set notch_pct [expr {100.0 * ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0) / ($die_width * $die_height)}]
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {$die_points == 6 && abs($aspect - 1.4) < 0.01 && abs($notch_pct - 30.0) < 0.5}] \
  [format "die %.0f x %.0f um, %d corners, aspect %.3f, notch %.1f%% of the box" $die_width $die_height $die_points $aspect $notch_pct]

# Utilization over the L
set core_points $::env(CORE_AREA)
set core_area 0.0
set point_count [expr {[llength $core_points] / 2}]
for {set index 0} {$index < $point_count} {incr index} {
  set next [expr {($index + 1) % $point_count}]
  set core_area [expr {$core_area + [lindex $core_points [expr {2 * $index}]] * [lindex $core_points [expr {2 * $next + 1}]] \
                                   - [lindex $core_points [expr {2 * $next}]] * [lindex $core_points [expr {2 * $index + 1}]]}]
}
set core_area [expr {abs($core_area) / 2.0}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_low [expr {[info exists ::env(UTIL_LOW)] ? $::env(UTIL_LOW) : 50.0}]
set utilization_high [expr {[info exists ::env(UTIL_HIGH)] ? $::env(UTIL_HIGH) : 60.0}]
verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f%% over the L (%d cells, %.3f mm2 cells, %.3f mm2 SRAMs, %.3f mm2 core), window %.0f to %.0f%%" \
     $utilization $cells [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}] $utilization_low $utilization_high]
puts "FIGURE placed_cells $cells"
puts [format "FIGURE utilization_pct %.1f" $utilization]

# Keep-outs around the notch
set halo 10.0
set cells_in_halo {}
set pins_in_notch {}
# A global placement is not yet on the rows, and cells next to a blockage
# may overlap it by up to one bin, so there only cell centres are held out of
# the notch itself and the rows keep the halo clear after legalization.
set global_stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {$global_stage} {
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inside [expr {$x > $notch_x0 && $x < $notch_x1 && $y > $notch_y0 && $y < $notch_y1}]
  } else {
    set inside [overlaps $box [expr {$notch_x0 - $halo}] $notch_y0 $notch_x1 [expr {$notch_y1 + $halo}]]
  }
  if {$inside} {
    lappend cells_in_halo [$inst getName]
  }
}
set rows_in_halo 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] [expr {$notch_x0 - $halo}] $notch_y0 $notch_x1 [expr {$notch_y1 + $halo}]]} {
    incr rows_in_halo
  }
}
verdict notch_rows [expr {$rows_in_halo == 0}] "$rows_in_halo rows in the notch or its halo"
set keep_out [expr {$global_stage ? "cell centres in the notch" : "instances in the notch or its halo"}]
verdict notch_cells [expr {[llength $cells_in_halo] == 0}] "[llength $cells_in_halo] $keep_out [lrange $cells_in_halo 0 4]"
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
        lappend pins_in_notch [$bterm getName]
      }
    }
  }
}
verdict notch_pins [expr {[llength $pins_in_notch] == 0}] "[llength $pins_in_notch] pins in the notch [lrange $pins_in_notch 0 4]"
set grid_in_halo 0
set wires_in_notch 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box [expr {$notch_x0 - $halo}] $notch_y0 $notch_x1 [expr {$notch_y1 + $halo}]]} {
          incr grid_in_halo
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_box [$wire getBBox]
    if {$wire_box ne "NULL" && [overlaps $wire_box $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
      incr wires_in_notch
    }
  }
}
verdict notch_grid [expr {$grid_in_halo == 0}] "$grid_in_halo grid shapes in the notch or its halo"
verdict notch_wires [expr {$wires_in_notch == 0}] "$wires_in_notch signal nets with wiring over the notch"
set notch_blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {abs([um [$box xMin]] - $notch_x0) < 0.01 && abs([um [$box yMax]] - $notch_y1) < 0.01} {
    lappend notch_blocked [[$box getTechLayer] getName]
  }
}
verdict notch_blockage [expr {[lsearch $notch_blocked Metal1] >= 0 && [lsearch $notch_blocked TopMetal2] >= 0}] \
  "notch blocked on [llength $notch_blocked] layers"

# Macros: placement, legality and the side that their pins face
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core_left [lindex $core_points 0]
set core_bottom [lindex $core_points 1]
set inner_x [lindex $core_points 2]
set inner_y [lindex $core_points 5]
set core_right [lindex $core_points 6]
set core_top [lindex $core_points 9]
# Return the side of the macro's box that holds its address pins
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[string match A_ADDR* [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      set distances [list south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
                          west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}]]
      set side south
      set nearest [lindex $distances 1]
      foreach {name distance} $distances {
        if {$distance < $nearest} {
          set side $name
          set nearest $distance
        }
      }
      return $side
    }
  }
  return none
}

set wrong_side {}
set products {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set side [pin_side $inst]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend products [list [um [[$inst getBBox] yMin]] $inst $side]
  } elseif {$side ne "south"} {
    lappend wrong_side "[$inst getName] faces $side"
  }
}
foreach entry $products {
  lassign $entry y inst side
  if {$side ne "north"} {
    lappend wrong_side "[$inst getName] faces $side"
  }
}
verdict macro_pins_facing [expr {[llength $wrong_side] == 0 && [llength $products] == 4}] \
  "north row faces south, [llength $products] product SRAMs face north [join $wrong_side {; }]"

# Grid and signal layers
set grid_layers {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set grid_layers [lsort -unique [concat $grid_layers [[$box getTechLayer] getName]]]
        }
      }
    }
  }
}
verdict grid_layers [expr {$grid_layers eq [lsort {Metal1 Metal5 TopMetal1}]}] "grid on $grid_layers"
set supply_pin_layers {}
foreach supply {VDD VSS} {
  foreach pin [[$block findBTerm $supply] getBPins] {
    foreach box [$pin getBoxes] {
      set supply_pin_layers [lsort -unique [concat $supply_pin_layers [[$box getTechLayer] getName]]]
    }
  }
}
verdict supply_pin_layer [expr {$supply_pin_layers eq "TopMetal1"}] "supply pins on $supply_pin_layers"
set config [read [open $project/flow/config.mk]]
regexp {MAX_ROUTING_LAYER = (\S+)} $config -> max_layer
regexp {MIN_ROUTING_LAYER = (\S+)} $config -> min_layer
set high_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} {
        incr high_wires
      }
    }
  }
}
verdict signal_layers [expr {$min_layer eq "Metal2" && $max_layer eq "Metal5" && $high_wires == 0}] \
  "signals on $min_layer to $max_layer, $high_wires wire shapes above Metal5"

# Pin sides by interface
set gap_west 0.0
set gap_east $die_width
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set gap_west [um [$box xMax]]
  } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set gap_east [expr {min($gap_east, [um [$box xMin]])}]
  }
}
set wrong_pins {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    lappend wrong_pins "$name unplaced"
    continue
  }
  set pin_layers [lsort -unique [concat $pin_layers [[$box getTechLayer] getName]]]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if {$name in {core_clk irq}} {
    set ok [expr {$y > $die_height - 2.0 && $x > $gap_west && $x < $gap_east}]
  } elseif {[string match smp_* $name]} {
    set ok [expr {abs($y - $notch_y1) < 2.0 && $x > $notch_x0 && $x < $notch_x1}]
  } else {
    set ok [expr {$x < 2.0 && $y > $notch_y1 && $y < $die_height}]
  }
  if {!$ok} {
    lappend wrong_pins [format "%s at (%.1f, %.1f)" $name $x $y]
  }
}
verdict pin_sides [expr {[llength $wrong_pins] == 0}] "pins on [join $pin_layers {, }], [llength $wrong_pins] off their edge [lrange $wrong_pins 0 4]"

# Scan flops and chain length
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
verdict scan_flops [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"

# Return the scan flop whose SCD pin is on the net, looking through the
# buffers and delay cells that repair may have put on it, or nothing
proc next_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_flop [$output getNet] [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Tell whether the net reaches the port, looking through buffers
proc reaches_port {net port {depth 0}} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  if {$depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Follow every chain from scan_in to scan_out
set package [read [open $project/rtl/l2corr_pkg.sv]]
if {![regexp {SCAN_CHAINS\s*=\s*(\d+)} $package -> chains_expected]} {
  set chains_expected none
}
set chain_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
set chain_lengths {0}
set broken {}
set on_chain 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  while {$net ne "NULL"} {
    set flop [next_flop $net]
    if {$flop eq ""} break
    incr length
    set net [[$flop findITerm Q] getNet]
    if {$length > $scan_flops} break
  }
  set ends_at_port [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
  if {!$ends_at_port || $length == 0} {
    lappend broken $chain
  }
  lappend chain_lengths $length
  incr on_chain $length
}
set longest [tcl::mathfunc::max {*}$chain_lengths]
verdict scan_chains [expr {$chain_count == $chains_expected && [llength $broken] == 0 && $on_chain == $scan_flops && $longest <= 700}] \
  "$chain_count chains ($chains_expected in the RTL) hold $on_chain of $scan_flops flops, longest $longest (at most 700), broken [llength $broken] $broken"

puts "check_floorplan: $checks_passed passed, $checks_failed failed"
if {$checks_failed} {
  exit 1
}

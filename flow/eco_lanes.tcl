# Channel-crossing buffers of the product SRAM column

# Timing repair rebuilt some product SRAM input trees after placement, and in
# run 18 buffers in one channel drove buffers in the next, across the SRAM
# between. The router took such legs round the SRAM's east end, up to 620 fF
# on a buffer's output once the repair had routed them again. Every buffer or
# inverter west of the column whose nets reach into another channel west of
# the column is moved to the east end of its own channel, where the legs
# between channels run clear of the SRAMs.
set block [ord::get_db_block]
set lane_products {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend lane_products [list [[$inst getBBox] yMin] $inst]
  }
}
set lane_products [lmap pair [lsort -integer -index 0 $lane_products] {lindex $pair 1}]
set lane_right 0
foreach product $lane_products {
  set lane_right [expr {max($lane_right, [[$product getBBox] xMax])}]
}
set lane_bounds {}
set core_top [[$block getCoreArea] yMax]
foreach product $lane_products next [lrange $lane_products 1 end] {
  lappend lane_bounds [list [[$product getBBox] yMax] [expr {$next eq "" ? $core_top : [[$next getBBox] yMin]}]]
}

# Return the channel that holds a point west of the column, or -1
proc lane_of {x y} {
  global lane_right lane_bounds
  if {$x >= $lane_right} { return -1 }
  set index 0
  foreach bounds $lane_bounds {
    lassign $bounds bottom top
    if {$bottom <= $y && $y <= $top} { return $index }
    incr index
  }
  return -1
}

# The post-route repair moves only the buffers that it made itself: a buffer
# of the routed database whose nets already meet their limits is left on its
# wires. lane_new_since holds the instances that were there before the repair.
set lane_moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} continue
  if {[info exists ::lane_new_since] && [dict exists $::lane_new_since [$inst getName]]} continue
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} continue
  lassign [$inst getLocation] x y
  set lane [lane_of $x $y]
  if {$lane < 0} continue
  set crossing 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} continue
      lassign [$other getAvgXY] found other_x other_y
      set other_lane [lane_of $other_x $other_y]
      if {$other_lane >= 0 && $other_lane != $lane} { set crossing 1 }
    }
  }
  if {!$crossing} continue
  $inst setLocation [expr {$lane_right + [ord::microns_to_dbu 20.0]}] $y
  $inst setPlacementStatus PLACED
  incr lane_moved
}
puts "eco: $lane_moved buffers whose nets crossed a product SRAM moved to the east end of their channel"

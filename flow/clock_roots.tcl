# Clock root gates and sample-domain control

# Put each domain's root gate just inside the core next to its clock pin, so
# that the tree starts at the pin. Global placement had pulled the gates
# towards the enable logic near por_n on the west edge, and the smp_clk gate sat
# 2.3 mm from its pin, which made its tree 2.8 ns deep with 1.1 ns of skew.
# The sample domain's stop controller and reset synchronizers are free-running
# sinks of the same tree, so they go next to its gate as well. The cells are
# FIRM, so placement and repair keep them where they are.
set block [ord::get_db_block]
set site_width [ord::microns_to_dbu 0.48]

proc place_in_row {inst x y} {
  set block [ord::get_db_block]
  set site_width [ord::microns_to_dbu 0.48]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    lassign [$row getOrigin] origin_x origin_y
    set snapped [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $snapped $origin_y
    $inst setPlacementStatus FIRM
    return [expr {$snapped + $width}]
  }
  utl::error FLW 920 "no row holds [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "clock roots: no instance $name"
  }
  return $inst
}

# Place the root gates
# Each gate goes in the first row inside the core edge that holds the pin.
set core [$block getCoreArea]
set gates {
  core_clk u_clock_reset.u_core_gate.u_icg
  smp_clk  u_clock_reset.u_smp_gate.u_icg
  ref_clk  u_clock_reset.u_ref_gate.u_icg
  ring_clk u_clock_reset.u_ring_gate.u_icg
}
set inset [ord::microns_to_dbu 8.0]
foreach {clock name} $gates {
  set pin [[$block findBTerm $clock] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] == [[$block getDieArea] xMin]} {
    set x [expr {[$core xMin] + $inset}]
  } elseif {[$pin yMax] == [[$block getDieArea] yMax]} {
    set y [expr {[$core yMax] - $inset}]
  } else {
    set y [expr {[$pin yMax] + [ord::microns_to_dbu 10.0] + $inset}]
  }
  set inst [find_inst $name]
  place_in_row $inst $x $y
  puts [format "clock roots: %s at %.2f %.2f um for %s" $name \
    [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]] $clock]
}

# Place each domain's free-running control beside its root gate
# The stop controller and the synchronizers of a domain run on the clock ahead
# of its gate. Left to the placer, the core_clk ones sat next to the power
# manager ports, 900 um from the core_clk gate, and the por_n synchronizer
# 1,000 um from both, so the tree builder gave that branch its own long leaf
# wires and 30 delay buffers, and it became the latest part of core_clk (2.605 ns
# against 1.993 ns, run 15). Beside the gate, the branch is a short chain of
# buffers that the clock drive step can balance. The registers go in rows
# 120 um wide, above a gate at the bottom of the core and below one at the top.
proc place_control {gate_name patterns direction} {
  set block [ord::get_db_block]
  set site_width [ord::microns_to_dbu 0.48]
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 922 "clock roots: no control register found beside $gate_name"
  }
  set gate [find_inst $gate_name]
  lassign [$gate getLocation] gate_x gate_y
  set left [expr {$gate_x - [ord::microns_to_dbu 60.0]}]
  set right [expr {$gate_x + [ord::microns_to_dbu 60.0]}]
  set row_step [expr {$direction * [ord::microns_to_dbu 3.78]}]
  set x $left
  set y [expr {$gate_y + $row_step}]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    if {$x + [[$inst getMaster] getWidth] > $right} {
      set x $left
      set y [expr {$y + $row_step}]
    }
    set x [expr {[place_in_row $inst $x $y] + 2 * $site_width}]
  }
  puts "clock roots: [llength $registers] control registers placed beside $gate_name"
}

place_control u_clock_reset.u_smp_gate.u_icg {
  u_clock_reset.u_smp_stop.* u_clock_reset.u_smp_por_sync.* u_clock_reset.u_smp_rst_sync.*
  u_clock_reset.u_sync_soft_smp.* u_clock_reset.u_sync_stop_smp.*
} 1
place_control u_clock_reset.u_core_gate.u_icg {
  u_clock_reset.u_core_stop.* u_clock_reset.u_core_por_sync.* u_clock_reset.u_sync_drain_echo.*
  u_clock_reset.u_sync_soft_core.* u_clock_reset.u_sync_stop_core.*
} -1

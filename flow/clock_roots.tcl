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

# Place the sample domain's free-running control
# The registers go in rows above the smp_clk gate, 120 um wide.
set patterns {
  u_clock_reset.u_smp_stop.* u_clock_reset.u_smp_por_sync.* u_clock_reset.u_smp_rst_sync.*
  u_clock_reset.u_sync_soft_smp.* u_clock_reset.u_sync_stop_smp.*
}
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
  utl::error FLW 922 "clock roots: no sample-domain control register found"
}
set gate [find_inst u_clock_reset.u_smp_gate.u_icg]
lassign [$gate getLocation] gate_x gate_y
set left [expr {$gate_x - [ord::microns_to_dbu 60.0]}]
set right [expr {$gate_x + [ord::microns_to_dbu 60.0]}]
set row_height [ord::microns_to_dbu 3.78]
set x $left
set y [expr {$gate_y + $row_height}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  if {$x + [[$inst getMaster] getWidth] > $right} {
    set x $left
    set y [expr {$y + $row_height}]
  }
  set x [expr {[place_in_row $inst $x $y] + 2 * $site_width}]
}
puts "clock roots: [llength $registers] sample-domain control registers placed beside the smp_clk gate"

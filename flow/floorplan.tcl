# Notch keep-out and scan flops

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Block the notch on every metal, so the front end below it sees no wire of the block
lassign $::env(NOTCH_BOX) notch_x0 notch_y0 notch_x1 notch_y1
set notch_dbu [list [ord::microns_to_dbu $notch_x0] [ord::microns_to_dbu $notch_y0] \
                    [ord::microns_to_dbu $notch_x1] [ord::microns_to_dbu $notch_y1]]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}$notch_dbu
}
odb::dbBlockage_create $block {*}$notch_dbu
puts "floorplan: notch $::env(NOTCH_BOX) blocked on every routing layer"

# Block the halo on the grid layers too, because pdngen runs straps up to the
# nearest obstruction and would otherwise end them 1.64 um from the notch
set halo [ord::microns_to_dbu 10.0]
lassign $notch_dbu x0 y0 x1 y1
foreach name {Metal5 TopMetal1 TopMetal2} {
  set layer [$tech findLayer $name]
  odb::dbObstruction_create $block $layer [expr {$x0 - $halo}] $y0 $x0 [expr {$y1 + $halo}]
  odb::dbObstruction_create $block $layer $x0 $y1 $x1 [expr {$y1 + $halo}]
}

# Block the halo for placement as well. It has no rows, but global placement
# ignores rows and put cells into it, the sample input buffers among them.
odb::dbBlockage_create $block [expr {$x0 - $halo}] $y0 $x0 [expr {$y1 + $halo}]
odb::dbBlockage_create $block $x0 $y1 $x1 [expr {$y1 + $halo}]

# Check that no row reaches into the notch or its halo
set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [lindex $notch_dbu 0] && [$box yMin] < [lindex $notch_dbu 3] + [ord::microns_to_dbu 10.0]} {
    incr rows_in_notch
  }
}
if {$rows_in_notch} {
  utl::error FLW 901 "$rows_in_notch rows reach into the notch halo"
}
puts "floorplan: [llength [$block getRows]] rows, none in the notch halo"

# Replace every flip-flop by its scan twin before the grid exists, because
# scan_replace fails on IHP once the power grid is built.
set_dft_config -max_chains [llength $::env(SCAN_CHAIN_CLOCKS)] -clock_mixing no_mix
scan_replace
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr flops
  }
}
puts "floorplan: $scan_flops scan flops, $flops plain flops left"

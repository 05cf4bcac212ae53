# After global placement

# Put each SRAM output's capture flop at its pin
# Sign-off holds an SRAM data output to 64 fF at the slow corner. Placed by
# the placer, a capture flop sat up to 800 um from its pin, and after the
# post-route repair three outputs still drove up to 69.7 fF (run 15). A flop
# just outside the halo, level with its pin, leaves the output a short wire,
# and the flop's own output takes the long wire to the logic, where repair
# can buffer it. Detailed placement spreads the flops along the edge.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu 12.0]
set captured 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} { lappend loads $load }
    }
    if {[llength $loads] != 1} continue
    set flop [[lindex $loads 0] getInst]
    if {![string match sg13g2_*df* [[$flop getMaster] getName]] || [$flop getPlacementStatus] eq "FIRM"} continue
    lassign [$iterm getAvgXY] found x y
    set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set y [expr {[$box yMin] - $halo - [[$flop getMaster] getHeight]}] }
      1 { set y [expr {[$box yMax] + $halo}] }
      2 { set x [expr {[$box xMin] - $halo - [[$flop getMaster] getWidth]}] }
      3 { set x [expr {[$box xMax] + $halo}] }
    }
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    incr captured
  }
}
puts "global_place_post: $captured SRAM capture flops placed at their pins"

# Feed each product SRAM's inputs along its own channel
# The product SRAMs stand in a column on the west edge, and the write data goes
# to all four. Repair buffered such a net straight up the column, from the
# channel of one SRAM to the next, and the router took each leg round the east
# end of the SRAM between, which blocks Metal2 to Metal4: in run 17 a data input
# read 1.344 ns of slew against 0.595. An input net that serves another product
# SRAM too, or comes from a driver above or below the SRAM's channel, gets a
# buffer for this SRAM at the east end of its channel. The legs between the
# SRAMs then run east of the column, and each channel carries only its own
# SRAM's nets. A driver east of the column counts too, since a trial repair
# buffered such an address net across the SRAM above on its way to the pins.
source $::env(FLOW_DIR)/sram_taps.tcl
set products {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend products [list [[$inst getBBox] yMin] $inst]
  }
}
set products [lmap pair [lsort -integer -index 0 $products] {lindex $pair 1}]
set column_right 0
foreach product $products {
  set column_right [expr {max($column_right, [[$product getBBox] xMax])}]
}
set core_top [[$block getCoreArea] yMax]
set lane_groups [dict create]
foreach product $products next [lrange $products 1 end] {
  set lane_bottom [[$product getBBox] yMax]
  set lane_top [expr {$next eq "" ? $core_top : [[$next getBBox] yMin]}]
  foreach iterm [$product getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [tap_driver $net]
    if {$driver ne ""} {
      if {[string match *tie* [[[$driver getInst] getMaster] getName]]} continue
      lassign [$driver getAvgXY] found x driver_y
    } else {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} continue
      set box [[lindex $bterms 0] getBBox]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set shared 0
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other ne $product && [lsearch -exact $products $other] >= 0} { set shared 1 }
    }
    set in_lane [expr {$lane_bottom <= $driver_y && $driver_y <= $lane_top}]
    if {!$shared && $in_lane} continue
    dict lappend lane_groups [list [$net getName] [$product getName]] $iterm
  }
}
set lane_buffers 0
dict for {key iterms} $lane_groups {
  lassign $key net_name product_name
  set product [$block findInst $product_name]
  set x [ord::dbu_to_microns [expr {$column_right + [ord::microns_to_dbu 15.0]}]]
  set y [ord::dbu_to_microns [expr {[[$product getBBox] yMax] + [ord::microns_to_dbu 12.0]}]]
  set names [lmap iterm $iterms {[$iterm getMTerm] getName}]
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $product_name]] {
    if {[lsearch -exact $names [get_property $pin lib_pin_name]] >= 0} { lappend pins $pin }
  }
  incr lane_buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name lane_drive_$lane_buffers -net_name lane_drive_${lane_buffers}_net
}
# The lane buffers are not made dont_touch. Run 19 tried it: the hold repair
# of global routing then stopped on a net whose loads were all lane buffers
# (RSZ-3009, insertBufferBeforeLoads: no loads specified), and the CI
# placement's repair_design stopped the same way (RSZ-3006). The post-route
# repair moves channel-crossing buffers instead (eco_lanes.tcl).
puts "global_place_post: $lane_buffers product SRAM input nets buffered at the east end of their channels"

source $::env(FLOW_DIR)/scan_stitch.tcl

# Connect the supplies of the port and repair buffers that global placement added
global_connect

# SRAM placement from the data flow

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78
set core_points $::env(CORE_AREA)
set core_left [lindex $core_points 0]
set core_bottom [lindex $core_points 1]
set core_right [lindex $core_points 6]
set core_top [lindex $core_points 9]

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Return the instances of one SRAM master, sorted by name
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc put {inst x y orientation} {
  global core_left core_bottom site_width row_height
  set x [snap $x $core_left $site_width]
  set y [snap $y $core_bottom $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %-28s %-34s at (%8.2f, %8.2f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

set rings [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set contexts [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set products [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $rings] != 2 || [llength $contexts] != 1 || [llength $products] != 4} {
  utl::error FLW 902 "expected 2 ring, 1 context and 4 product SRAMs, found [llength $rings], [llength $contexts] and [llength $products]"
}

# Put the context SRAM at the west end of the north edge, pins facing south
set context [lindex $contexts 0]
put $context [expr {$core_left + 30.0}] [expr {$core_top - [height_of $context]}] R0

# Put the sample rings at the east end, u_ring_l1 across the inner corner, pins facing south
set ring_x [expr {$core_right - 10.0 - [llength $rings] * ([width_of [lindex $rings 0]] + 10.0) + 10.0}]
foreach ring $rings {
  put $ring $ring_x [expr {$core_top - [height_of $ring]}] R0
  set ring_x [expr {$ring_x + [width_of $ring] + 10.0}]
}

# Stack the product SRAMs on the west edge, each mirrored so that its pins face
# north into a channel of its own. The channel holds the capture flops and
# carries about 200 nets east on Metal3 and Metal5 only, because the SRAMs
# block Metal2 to Metal4. At 80 um its east end overflowed and the global
# route forced nets across the SRAMs, so it is as tall as the west arm allows.
set channel 130.0
set product_y $core_bottom
foreach product $products {
  put $product $core_left $product_y MX
  set product_y [expr {$product_y + [height_of $product] + $channel}]
}

# Keep the upper part of each channel between two SRAMs free of cells, so that
# it carries only the SRAM nets. A 25 um strip above the pins holds the capture
# flops. Global placement otherwise fills the channels with replay logic whose
# nets then cross the SRAMs, where Metal2 to Metal4 are blocked.
set capture_strip 25.0
set block [ord::get_db_block]
foreach lower [lrange $products 0 end-1] upper [lrange $products 1 end] {
  set bottom [expr {[ord::dbu_to_microns [[$lower getBBox] yMax]] + $capture_strip}]
  set top [ord::dbu_to_microns [[$upper getBBox] yMin]]
  set right [ord::dbu_to_microns [[$lower getBBox] xMax]]
  odb::dbBlockage_create $block [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  puts [format "macro_place: channel above %s blocked from %.2f to %.2f um" [$lower getName] $bottom $top]
}

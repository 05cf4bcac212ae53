# Global routing reserves

# Keep more of Metal2 and Metal3 free for the detailed router than placement
# assumed. With the placement's 0.30 and 0.20 the global route filled Metal2 and
# Metal3 to 42% and left Metal4 and Metal5 under 9%, so raising the lower
# layers' reserve moves nets up. They are set here and not in the floorplan
# because global placement reads the floorplan's values and would spread the
# cells for them.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Antenna diodes at the SRAM inputs
# The kit's SRAM abstracts give each input its gate area and the metal inside
# the macro (about 8.9 um2 of Metal2 on an address pin, a ratio of 45 before
# any wire of the block), and the router's check credits a net with its
# driver's diffusion wherever the driver joins it. The sign-off tool's closing
# notes (IHP antennas) give a stricter deck, which credits only a diode, and on
# it run 21's final GDS had three ring SRAM inputs over the 220 that may stand
# (250.0, 230.9 and 223.2) and two more SRAM inputs over 200. So every SRAM
# input whose net spans more than 40 um gets an sg13g2_antennanp of its own,
# placed outside the macro's halo beside the pin before global routing, as the
# notes advise, and every later repair keeps it, since none removes a cell it
# did not make. A net within 40 um holds at most about 8 um2 of Metal2, under
# a ratio of 45 on the smallest input gate, 0.2 um2. The SRAMs' outputs drive
# the capture flops at their pins over a few microns and get no diode.
proc sram_input_diodes {} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set span_limit [ord::microns_to_dbu 40.0]
  set offset [ord::microns_to_dbu 11.0]
  set diodes 0
  set short 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
      }
      foreach bterm [$net getBTerms] {
        set bbox [$bterm getBBox]
        lappend xs [$bbox xMin]
        lappend ys [$bbox yMin]
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
      if {$span <= $span_limit} {
        incr short
        continue
      }
      # Start the diode just outside the halo on the pin's side, and let the
      # detailed placement take it to the nearest free site
      lassign [$iterm getAvgXY] found px py
      set to_bottom [expr {$py - [$box yMin]}]
      set to_top [expr {[$box yMax] - $py}]
      set to_left [expr {$px - [$box xMin]}]
      set to_right [expr {[$box xMax] - $px}]
      set nearest [lindex [lsort -real [list $to_bottom $to_top $to_left $to_right]] 0]
      if {$nearest == $to_bottom} {
        set dx $px; set dy [expr {[$box yMin] - $offset}]
      } elseif {$nearest == $to_top} {
        set dx $px; set dy [expr {[$box yMax] + $offset}]
      } elseif {$nearest == $to_left} {
        set dx [expr {[$box xMin] - $offset}]; set dy $py
      } else {
        set dx [expr {[$box xMax] + $offset}]; set dy $py
      }
      set name [string map {. _ [ _ ] _ $ _ \\ {}} [$inst getName]]_[string map {[ _ ] _} [[$iterm getMTerm] getName]]_diode
      set diode [odb::dbInst_create $block $diode_master $name]
      $diode setLocation $dx $dy
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
  global_connect
  puts "grt_pre: $diodes SRAM inputs given an antenna diode, $short on nets within 40 um left without"
}
sram_input_diodes
detailed_placement
check_placement -verbose

# Layer parasitics of the placement and global route estimates, per corner
#
# The kit's estimate (the platform's setRC.tcl) gives one set of values for
# every corner. Sign-off extracts each corner's wires with the capacitance
# scaled by 1.12 at the slow corner and by 0.88 at the fast one. On run 17's
# repaired database the worst setup path read +0.261 ns on unscaled wires and
# -0.097 ns on scaled ones, so every repair before routing aimed at wires
# lighter than the ones it is judged on. Here the kit's values are scaled the
# same way at each corner; the resistances stay as the kit gives them.
set l2corr_layer_c {
  Metal1 {8.54576E-03 1e-10}
  Metal2 {2.53519E-03 1.69121E-04}
  Metal3 {1.54329E-03 1.82832E-04}
  Metal4 {6.31424E-04 1.66454E-04}
  Metal5 {6.84051E-04 8.57431E-05}
}
set l2corr_rc_scale [dict create slow 1.12 fast 0.88]
foreach name $::env(CORNERS) {
  if {![dict exists $l2corr_rc_scale $name]} {
    error "layer_rc: no capacitance scale for corner $name"
  }
  set scale [dict get $l2corr_rc_scale $name]
  dict for {layer rc} $l2corr_layer_c {
    lassign $rc r c
    set_layer_rc -corner $name -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
  }
  set_wire_rc -corner $name -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $name -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $name -via $via -resistance 2.0E-3
  }
  set_layer_rc -corner $name -via TopVia1 -resistance 0.4E-3
  set_layer_rc -corner $name -via TopVia2 -resistance 0.22E-3
}

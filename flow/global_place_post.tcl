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

source $::env(FLOW_DIR)/scan_stitch.tcl

# Connect the supplies of the port and repair buffers that global placement added
global_connect

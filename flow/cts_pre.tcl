# Before the clock trees

# Keep tree buffers out of the notch
# The tree builder puts a buffer at the middle of its loads. Once the SRAM
# capture flops sat at their pins, that point lay inside the notch for the
# smp_clk trunk buffer clkbuf_regs_2_smp_clk, out of the legalizer's reach
# (DPL-0036), and -obstruction_aware did not keep it out. Each tree buffer that
# lands within the notch or its halo is moved to the nearest row outside.
rename clock_tree_synthesis l2corr_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  l2corr_clock_tree_synthesis {*}$args
  set block [ord::get_db_block]
  lassign $::env(NOTCH_BOX) notch_x0 notch_y0 notch_x1 notch_y1
  set halo 12.0
  set x0 [ord::microns_to_dbu [expr {$notch_x0 - $halo}]]
  set y0 [ord::microns_to_dbu [expr {$notch_y0 - $halo}]]
  set x1 [ord::microns_to_dbu [expr {$notch_x1 + $halo}]]
  set y1 [ord::microns_to_dbu [expr {$notch_y1 + $halo}]]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
    # Take the nearest way out that stays in the core
    set options {}
    if {$x0 - $width >= [$core xMin]} { lappend options [list [expr {$x - ($x0 - $width)}] [expr {$x0 - $width}] $y] }
    if {$y1 + $height <= [$core yMax]} { lappend options [list [expr {$y1 - $y}] $x $y1] }
    if {[llength $options] == 0} {
      utl::error FLW 940 "cts_pre: no way out of the notch for [$inst getName]"
    }
    lassign [lindex [lsort -integer -index 0 $options] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    puts [format "cts_pre: %s moved out of the notch to %.2f %.2f um" [$inst getName] \
      [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y]]
    incr moved
  }
  puts "cts_pre: $moved tree buffers moved out of the notch"
}

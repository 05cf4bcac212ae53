# Clock buffers on the far side of a product SRAM
#
# Each product SRAM has a 25 um capture strip above its pins, and the channel
# above the strip is blocked for cells up to the next SRAM. The tree builder
# clusters sinks by distance alone, so a buffer of the tree's last levels may
# sit in the strip of the SRAM above and drive leaf buffers in the strip below
# across that SRAM, where only Metal5 is free. In run 24 such a net,
# clknet_9_0__leaf_core_clk_gated_regs, ran 1,208 um from (566, 544) um to two
# leaf buffers in u_prod0's strip and two in u_prod1's, with 0.355 ns of slew
# at its far end, and the capture flops behind it were core_clk's latest sinks
# (2.591 ns at the slow corner, 0.19 ns later than the tree stage estimated).
#
# Here a buffer whose loads in another strip lie across a product SRAM gets a
# copy of itself beside those loads, driven from its own input net, and the
# loads move to the copy; a buffer with all its loads there moves beside them.
# The wire across the SRAM then carries one buffer input instead of the whole
# net, and the copy is on the same level of the tree as the buffer it copies.

proc clock_strip_bounds {block} {
  set strips {}
  foreach name {u_prod0.u_mem u_prod1.u_mem u_prod2.u_mem u_prod3.u_mem} {
    set sram [$block findInst $name]
    if {$sram eq "NULL"} {
      utl::error FLW 936 "clock strips: no SRAM $name"
    }
    set box [$sram getBBox]
    # The strip runs from the SRAM's pins at its north edge to 25 um above it
    lappend strips [list $name [$box xMin] [$box xMax] \
      [expr {[$box yMax] - [ord::microns_to_dbu 5.0]}] [expr {[$box yMax] + [ord::microns_to_dbu 25.0]}] \
      [$box yMin] [$box yMax]]
  }
  return $strips
}

# The strip that holds a point, or -1
proc clock_strip_of {strips x y} {
  set index 0
  foreach strip $strips {
    lassign $strip name x0 x1 y0 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

# Whether a product SRAM lies between the heights y_a and y_b at x
proc clock_strip_crosses {strips x y_a y_b} {
  set low [expr {min($y_a, $y_b)}]
  set high [expr {max($y_a, $y_b)}]
  foreach strip $strips {
    lassign $strip name x0 x1 y0 y1 sram_low sram_high
    if {$x >= $x0 && $x <= $x1 && $sram_low >= $low && $sram_high <= $high} {
      return 1
    }
  }
  return 0
}

proc split_strip_clocks {tag} {
  set block [ord::get_db_block]
  set strips [clock_strip_bounds $block]
  set min_rise [ord::microns_to_dbu 100.0]
  set plan {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$input getNet] eq "NULL"} continue
    lassign [$output getAvgXY] found bx by
    set own [clock_strip_of $strips $bx $by]
    set groups [dict create]
    set total 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      incr total
      lassign [$load getAvgXY] found x y
      set strip [clock_strip_of $strips $x $y]
      if {$strip < 0 || $strip == $own || abs($y - $by) < $min_rise || ![clock_strip_crosses $strips $bx $by $y]} continue
      dict lappend groups $strip $load
    }
    # The loads that stay on the buffer's own net
    dict for {strip loads} $groups {
      lappend plan [list $inst $strip $loads [expr {$total - [llength $loads]}]]
    }
  }
  set moved 0
  set copied 0
  foreach entry $plan {
    lassign $entry inst strip loads others
    set sum_x 0
    set sum_y 0
    set names {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend names [[$load getInst] getName]
    }
    set x [expr {round($sum_x / double([llength $loads]))}]
    set y [expr {round($sum_y / double([llength $loads]))}]
    set strip_name [lindex $strips $strip 0]
    lassign [[$inst findITerm X] getAvgXY] found bx by
    set from [format "(%.0f, %.0f) um" [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]]
    set to [format "(%.0f, %.0f) um" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$others == 0} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts "$tag: [$inst getName] moved from $from to $to, beside its [llength $loads] loads in the strip of $strip_name"
      incr moved
      continue
    }
    set name [$inst getName]_strip$strip
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach load $loads {
      $load disconnect
      $load connect $copy_net
    }
    puts "$tag: [$inst getName] at $from copied to $name at $to for its [llength $loads] loads in the strip of $strip_name ([join $names {, }]); $others loads stay"
    incr copied
  }
  global_connect
  puts "$tag: $moved clock buffers moved and $copied copied beside their loads across a product SRAM"
}

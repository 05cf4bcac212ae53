# Clock buffers on the ends of the rails

# The follow-pin rails on Metal1 are fed from the TopMetal1 straps only where a
# strap crosses them. Where a row ends short of the next strap, the rail beyond
# the last strap is fed from one side alone: the lower arm of the outline ends
# at x = 1557.6 um, 59.7 um past the VDD strap at x = 1497.88 um, whose next
# strap falls in the notch. The tree builder put core_clk's root buffer
# clkbuf_0_core_clk_gated (41 uW) at the tip of such a rail in runs 24 to 27,
# and its VDD drop of 1.21 mV was the block's worst, against 0.90 mV anywhere
# else (sign-off's IR figures of run 27). A point between two feeds sees the
# two stretches of rail in parallel, at most a quarter of the strap pitch
# (18.9 um); a point beyond the last feed sees the whole stretch to it.

# The feed points of each VDD rail on Metal1: a dict from the rail's centre y
# to {xMin xMax feeds}, with the x centres of the vias that join the rail
# from above
proc rail_feeds {block} {
  set rails [dict create]
  set vias {}
  set net [$block findNet VDD]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
          lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box getDX] > [$box getDY]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend rails $y [list [$box xMin] [$box xMax] {}]
      }
    }
  }
  set result [dict create]
  dict for {y segments} $rails {
    set found {}
    foreach segment $segments {
      lassign $segment x0 x1
      set feeds {}
      foreach via $vias {
        lassign $via x via_y0 via_y1
        if {$via_y0 <= $y && $y <= $via_y1 && $x0 <= $x && $x <= $x1} { lappend feeds $x }
      }
      lappend found [list $x0 $x1 [lsort -integer -unique $feeds]]
    }
    dict set result $y $found
  }
  return $result
}

# The rail of an instance and its feeds, as {y xMin xMax feeds}, or {}
proc rail_of {rails inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict for {y segments} $rails {
    if {abs($y - [$box yMin]) > 300 && abs($y - [$box yMax]) > 300} continue
    foreach segment $segments {
      lassign $segment x0 x1 feeds
      if {$x0 <= $x && $x <= $x1} { return [list $y $x0 $x1 $feeds] }
    }
  }
  return {}
}

# The length of rail that feeds a point, in dbu, and the feed of a rail end:
# {reach feed}, the two stretches to the nearest feeds in parallel with an
# empty feed, or the one stretch to the last feed and that feed
proc rail_reach {feeds x} {
  set left ""
  set right ""
  foreach feed $feeds {
    if {$feed <= $x} { set left $feed }
    if {$feed >= $x && $right eq ""} { set right $feed }
  }
  if {$left eq "" && $right eq ""} { return [list 1e12 ""] }
  if {$left eq ""} { return [list [expr {double($right - $x)}] $right] }
  if {$right eq ""} { return [list [expr {double($x - $left)}] $left] }
  set a [expr {double($x - $left)}]
  set b [expr {double($right - $x)}]
  if {$a + $b == 0} { return [list 0.0 ""] }
  return [list [expr {$a * $b / ($a + $b)}] ""]
}

# The clock buffers: buffers and inverters that drive a clock net
proc rail_clock_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend buffers $inst }
    }
  }
  return $buffers
}

# Move the clock buffers that load a rail end more than any clock buffer
# loads a rail between two feeds
# A buffer's load on its rail is its power at the slow corner times its reach
# (uW um). On run 27's routed database before the repair, with sign-off's
# parasitics, the largest between two feeds was 919 uW um
# (clkbuf_5_23_0_core_clk_gated_regs, 49 uW at 18.7 um), and the core_clk
# root buffer at the tip of the notch's rail end 1,676 uW um (32 uW at
# 52.3 um); six clock buffers on rail ends were over 919. A buffer over the largest between two feeds is put with
# its centre on the last feed of its rail, in its own row; the detailed
# placement that follows makes it legal. The buffers are returned.
proc rail_move_clock_buffers {tag} {
  set block [ord::get_db_block]
  set rails [rail_feeds $block]
  set scene [sta::find_scene slow]
  set site_width [ord::microns_to_dbu 0.48]
  set between_max 0.0
  set between_name ""
  set ends {}
  set count 0
  foreach inst [rail_clock_buffers $block] {
    set rail [rail_of $rails $inst]
    if {$rail eq ""} {
      utl::error FLW 940 "$tag: clock buffer [$inst getName] stands on no VDD rail"
    }
    lassign $rail y x0 x1 feeds
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [rail_reach $feeds $x] reach feed
    if {$reach >= 1e12} {
      utl::error FLW 941 "$tag: the rail of clock buffer [$inst getName] has no feed"
    }
    set power [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    set reach [expr {$reach / [ord::microns_to_dbu 1.0]}]
    set load [expr {$power * 1e6 * $reach}]
    incr count
    if {$feed eq ""} {
      if {$load > $between_max} {
        set between_max $load
        set between_name [$inst getName]
      }
    } else {
      lappend ends [list $load $inst $feed $reach [expr {$power * 1e6}]]
    }
  }
  puts [format "%s: %d clock buffers, %d on rail ends; the largest load between two feeds %.0f uW um (%s)" \
    $tag $count [llength $ends] $between_max $between_name]
  set moved {}
  foreach end [lsort -real -decreasing -index 0 $ends] {
    lassign $end load inst feed reach power
    if {$load <= $between_max} break
    set row_x [[$inst getBBox] xMin]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] != [[$inst getBBox] yMin]} continue
      if {$feed < [$row_box xMin] || $feed > [$row_box xMax]} continue
      set row_x [lindex [$row getOrigin] 0]
    }
    set width [[$inst getMaster] getWidth]
    set new_x [expr {$feed - $width / 2}]
    set new_x [expr {$row_x + (($new_x - $row_x) / $site_width) * $site_width}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $new_x $old_y
    $inst setPlacementStatus PLACED
    puts [format "%s: %s (%.1f uW, %.1f um from its rail's last feed, %.0f uW um) moved from x = %.2f to %.2f um" \
      $tag [$inst getName] $power $reach $load [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $new_x]]
    lappend moved $inst
  }
  puts "$tag: [llength $moved] clock buffers moved onto their rails' last feeds"
  return $moved
}

# Report each moved buffer's reach once it is legal
proc rail_report_moved {tag moved} {
  set rails [rail_feeds [ord::get_db_block]]
  foreach inst $moved {
    lassign [rail_of $rails $inst] y x0 x1 feeds
    set box [$inst getBBox]
    lassign [rail_reach $feeds [expr {([$box xMin] + [$box xMax]) / 2}]] reach feed
    puts [format "%s: %s legal at x = %.2f um, %.1f um of rail to its feeds" \
      $tag [$inst getName] [ord::dbu_to_microns [$box xMin]] [expr {$reach / [ord::microns_to_dbu 1.0]}]]
  }
}

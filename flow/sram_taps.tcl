# SRAM clock taps

# The tree builder hangs the SRAMs on a macro tree of their own, which reaches
# the product SRAMs far from the root and after the flops around them. Each
# SRAM clock pin whose lead on the mean of the flops within 150 um of it, behind
# the same root gate, lies outside the window given is moved to a buffer of its
# own. The buffer is fed from the net of that root's tree whose arrival, plus
# the buffer's estimated delay, comes nearest to the mean less the target lead
# without passing it by more than 0.03 ns.
# Taps are sought within 600 um of the pin. The estimate of 0.08 ns and 0.4 ps a
# micron comes from run 13, where a buffer 1,230 um from its tap arrived 0.58 ns
# after it.
# A tap estimated more than 0.20 ns ahead of the mean is not taken.
# Where no buffered tap comes within 0.03 ns after the target, the pin is joined
# straight to a tree net with a load within 100 um of it, estimated at that
# load's arrival and 0.4 ps a micron, if one comes within the same allowance.
# An SRAM clock pin is 3.8 fF, about one flop's clock pin, so the net's driver
# and its other loads barely see it, and the pin then arrives with the leaf's
# own flops. In run 22 the only tap in reach of u_prod0 was such a leaf net,
# 0.147 ns ahead of the mean of the pin's flops, whose buffered estimate came
# 0.052 ns after the target, because no trunk net early enough lay within the
# 390 um that one buffer can reach in time.

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc tap_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

# The root of a clock net: the root gate or port above it through buffers
proc tap_clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [tap_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
    }
    set inst [$driver getInst]
    if {![tap_tree_cell $inst]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "none" }
  }
  return "none"
}

proc tap_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The nets of the tree below a root gate, through buffers and inverters
proc tap_tree_nets {gate} {
  set found {}
  if {$gate eq "NULL"} { return $found }
  set nets {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![tap_tree_cell [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# Plan the taps on the current parasitics. Returns {inst pin net nearest} for
# each SRAM clock pin to move.
proc plan_sram_taps {tag lead lead_min lead_max} {
  set block [ord::get_db_block]
  set tap_delay 0.08
  set tap_per_um 0.0004
  # A tap estimated more than 0.03 ns after the target is taken only where no
  # other is in reach. In run 21 the taps of eight pins came within 0.027 ns of
  # their targets, and their pins led by 0.107 to 0.185 ns on the routed wires;
  # u_prod0's came 0.052 ns after its target, on a leaf net of four flops, and
  # its pin, estimated 0.048 ns ahead here, arrived 0.054 ns after its flops.
  set late_allowance 0.03
  # A tap estimated further ahead than the window's end less 0.10 ns is refused
  # too. The routed leads of run 24 came 0.00 to 0.11 ns above their estimates,
  # and in run 25 u_prod2's tap, estimated 0.336 ns ahead, led by 0.421 ns and
  # was core_clk's earliest sink, 0.016 ns over the skew limit.
  set early_limit [expr {$lead_max - 0.10}]
  set reach [ord::microns_to_dbu 600.0]
  set direct_reach [ord::microns_to_dbu 100.0]
  set neighbour_distance [ord::microns_to_dbu 150.0]
  set tree_nets [dict create]
  set tap_loads [dict create]
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    set master [$db_inst getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
    lappend register_pins [list $db_inst [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]]
  }
  set roots [dict create]
  set taps {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set sram_net [$iterm getNet]
      set sram_arrival [get_property [get_pins [$inst getName]/$name] arrival_max_rise]
      set root [tap_clock_root $sram_net]
      set box [$inst getBBox]

      # Average the flops around the SRAM behind the same root
      set sum 0.0
      set count 0
      foreach entry $register_pins {
        lassign $entry flop clock_pin arrival
        lassign [$flop getLocation] x y
        set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
        set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
        if {max($dx, $dy) > $neighbour_distance} continue
        set net [$clock_pin getNet]
        if {![dict exists $roots [$net getId]]} {
          dict set roots [$net getId] [tap_clock_root $net]
        }
        if {[dict get $roots [$net getId]] ne $root} continue
        set sum [expr {$sum + $arrival}]
        incr count
      }
      if {$count == 0} {
        puts "$tag: SRAM [$inst getName]/$name has no flop behind $root within 150 um, left alone"
        continue
      }
      set mean [expr {$sum / $count}]
      set sram_lead [expr {$mean - $sram_arrival}]
      puts [format "%s: SRAM %s/%s at %.3f ns, %.3f ns ahead of the mean of %d flops behind %s" \
        $tag [$inst getName] $name $sram_arrival $sram_lead $count $root]
      if {$sram_lead >= $lead_min && $sram_lead <= $lead_max} continue

      # Seek the tap among the nets of the same root's tree
      set target [expr {$mean - $lead}]
      if {![dict exists $tree_nets $root]} {
        dict set tree_nets $root [tap_tree_nets [$block findInst $root]]
      }
      set best ""
      set best_error 1e9
      set late ""
      set late_error 1e9
      set direct ""
      set direct_error 1e9
      foreach net [dict get $tree_nets $root] {
        if {$net eq $sram_net} continue
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {[dict exists $tap_loads [$net getId]]} {
          incr loads [dict get $tap_loads [$net getId]]
        }
        if {$loads >= 8} continue
        set nearest ""
        set nearest_distance 1e12
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set distance [tap_distance $load $iterm]
          if {$distance < $nearest_distance} {
            set nearest $load
            set nearest_distance $distance
          }
        }
        if {$nearest eq "" || $nearest_distance > $reach} continue
        set arrival [get_property [get_pins [[$nearest getInst] getName]/[[$nearest getMTerm] getName]] arrival_max_rise]
        if {$nearest_distance <= $direct_reach} {
          set direct_estimate [expr {$arrival + $tap_per_um * [ord::dbu_to_microns $nearest_distance]}]
          set direct_miss [expr {abs($direct_estimate - $target)}]
          if {$direct_estimate <= $target + $late_allowance && $mean - $direct_estimate <= $early_limit && $direct_miss < $direct_error} {
            set direct_error $direct_miss
            set direct [list $net $nearest $arrival $direct_estimate direct]
          }
        }
        set estimate [expr {$arrival + $tap_delay + $tap_per_um * [ord::dbu_to_microns $nearest_distance]}]
        set error [expr {abs($estimate - $target)}]
        if {$estimate > $target + $late_allowance} {
          if {$error < $late_error} {
            set late_error $error
            set late [list $net $nearest $arrival $estimate buffer]
          }
          continue
        }
        if {$mean - $estimate > $early_limit} continue
        if {$error < $best_error} {
          set best_error $error
          set best [list $net $nearest $arrival $estimate buffer]
        }
      }
      if {$best eq "" && $direct ne ""} {
        puts [format "%s: SRAM %s/%s found no buffered tap within %.2f ns after its target, joins a tree net within %.0f um" \
          $tag [$inst getName] $name $late_allowance [ord::dbu_to_microns $direct_reach]]
        set best $direct
      }
      if {$best eq "" && $late ne ""} {
        puts [format "%s: SRAM %s/%s found no tap within %.2f ns after its target, takes the nearest later one" \
          $tag [$inst getName] $name $late_allowance]
        set best $late
      }
      if {$best eq ""} {
        puts "$tag: SRAM [$inst getName]/$name found no tap with a free load, left alone"
        continue
      }
      lassign $best net nearest arrival estimate mode
      puts [format "%s:   tap %s (%d loads) at %.3f ns beside %s, %s, estimated %.3f ns, target %.3f ns" \
        $tag [$net getName] [expr {[llength [$net getITerms]] - 1}] $arrival [[$nearest getInst] getName] \
        [expr {$mode eq "direct" ? "joined directly" : "buffered"}] $estimate $target]
      lappend taps [list $inst $name $net $nearest $mode]
      dict incr tap_loads [$net getId]
    }
  }
  return $taps
}

# Move each planned SRAM clock pin to a buffer of its own beside the tap's
# nearest load, or onto the tap net itself where the plan joins it directly.
# The buffer is made in the database, because insert_buffer crashed here (a
# floating point exception in its legalization), and a later detailed placement
# puts it on a legal site.
proc make_sram_taps {tag taps} {
  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
  foreach tap $taps {
    lassign $tap inst name net nearest mode
    if {$mode eq "direct"} {
      set iterm [$inst findITerm $name]
      $iterm disconnect
      $iterm connect $net
      puts "$tag: [$inst getName]/$name joined to [$net getName]"
      continue
    }
    set base [string map {. _} [$inst getName]]_${name}
    set suffix ""
    while {[$block findInst ${base}_lead$suffix] ne "NULL"} {
      set suffix [expr {$suffix eq "" ? 2 : $suffix + 1}]
    }
    lassign [$nearest getAvgXY] found x y
    set buffer [odb::dbInst_create $block $tap_master ${base}_lead$suffix]
    $buffer setLocation $x [expr {$y + 3780}]
    $buffer setPlacementStatus PLACED
    set lead_net [odb::dbNet_create $block ${base}_clock$suffix]
    $lead_net setSigType CLOCK
    set iterm [$inst findITerm $name]
    $iterm disconnect
    $iterm connect $lead_net
    [$buffer findITerm X] connect $lead_net
    [$buffer findITerm A] connect $net
    puts "$tag: [$inst getName]/$name clocked from [$net getName] through ${base}_lead$suffix"
  }
  global_connect
}

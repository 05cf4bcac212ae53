# Scan chains by domain and location

set block [ord::get_db_block]
set band_height 50.0

# Return the net on a port, creating one when the port is still unconnected
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc iterm_of {inst pin} {
  return [$inst findITerm $pin]
}

# Return the net on the flop's output, creating one when Q drives nothing
proc output_net {block inst} {
  set iterm [iterm_of $inst Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Tell whether a flop is the first stage of a synchronizer
proc first_sync_stage {inst domain_of} {
  set net [[iterm_of $inst D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set name [$inst getName]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      # A constant D is the first stage of a reset synchronizer, whose
      # crossing is its asynchronous reset
      if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return 1
      }
      set source [[$driver getInst] getName]
      if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $name]} {
        return 1
      }
    }
  }
  foreach port [$net getBTerms] {
    return 1
  }
  return 0
}

# Sort flops into bands across the die and along each band in alternate directions
proc serpentine {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]]
  return [lmap entry $ordered {lindex $entry 3}]
}

# Group the scan flops by the clock that reaches them
set domain_of [dict create]
set flops_of [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set flops_of $name {}
  foreach cell [all_registers -clock $name -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
      dict set domain_of [$inst getName] $name
      dict lappend flops_of $name $inst
    }
  }
}

# Stitch each domain's chains in placement order
set scan_enable [port_net $block scan_en]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all -exact $chain_clocks $clock]
  set flops [serpentine [dict get $flops_of $clock] $band_height]
  set total [llength $flops]
  set count [llength $chains]
  set start 0
  for {set position 0} {$position < $count} {incr position} {
    set chain [lindex $chains $position]
    set stop [expr {int(round(double($total) * ($position + 1) / $count))}]
    set members [lrange $flops $start [expr {$stop - 1}]]
    set start $stop

    # Keep a synchronizer's first stage away from the end of the chain
    for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
      if {![first_sync_stage [lindex $members $index] $domain_of]} break
    }
    if {$index != [llength $members] - 1} {
      set last [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $last]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      [iterm_of $inst SCD] connect $previous
      [iterm_of $inst SCE] connect $scan_enable
      set previous [output_net $block $inst]
    }

    # Move scan_out from its tie cell onto the last flop of the chain
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    puts [format "scan_stitch: chain %2d on %-8s %4d flops" $chain $clock [llength $members]]
  }
}

set unstitched 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[iterm_of $inst SCE] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched} {
  utl::error FLW 911 "$unstitched scan flops are on no chain"
}
puts "scan_stitch: [dict size $domain_of] scan flops on [llength $chain_clocks] chains"

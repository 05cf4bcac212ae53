# Root gate driver

# Put a strong buffer right at the output of the core_clk root gate. The tree
# builder places the first buffer under the gate at the middle of its sinks, so
# the gate's own weak output drove about 1 mm of wire (1.3 ns of slew and
# 1.6 ns of delay at the slow corner).
set block [ord::get_db_block]
set gate [$block findInst u_clock_reset.u_core_gate.u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 930 "clock drive: no core_clk root gate"
}
set gate_net [[$gate findITerm GCLK] getNet]
lassign [$gate getLocation] gate_x gate_y
insert_buffer -buffer_cell sg13g2_buf_16 -net [$gate_net getName] \
  -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns [expr {$gate_y - [ord::microns_to_dbu 3.78]}]]] \
  -buffer_name core_root_drive -net_name core_clk_root
puts "clock drive: sg13g2_buf_16 after u_clock_reset.u_core_gate.u_icg"

# Find the registers behind the gate
# They are the clock pins reached from the gate through buffers and inverters.
set gated {}
set nets [list [[$gate findITerm GCLK] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      dict set gated [$inst getName] 1
    }
  }
}

# Rebalance the free-running branch
# The tree builder delayed the registers that bypass the gate with a chain of
# buffers to match the gated tree, which the driver has made faster. Take
# buffers out of that chain until those registers are no later, on average,
# than the registers behind the gate.
proc core_arrivals {gated} {
  estimate_parasitics -placement
  set free_sum 0.0
  set free_count 0
  set gated_sum 0.0
  set gated_count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$db_inst getMaster] isBlock] || [string match *lgcp* [[$db_inst getMaster] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $gated [$db_inst getName]]} {
      set gated_sum [expr {$gated_sum + $arrival}]
      incr gated_count
    } else {
      set free_sum [expr {$free_sum + $arrival}]
      incr free_count
    }
  }
  return [list [expr {$free_sum / $free_count}] [expr {$gated_sum / $gated_count}] $free_count $gated_count]
}

set chain {}
foreach inst [$block getInsts] {
  if {[regexp {^delaybuf_(\d+)_core_clk$} [$inst getName] -> number]} {
    lappend chain [list $number $inst]
  }
}
set removed 0
set chain [lsort -integer -decreasing -index 0 $chain]
lassign [core_arrivals $gated] free_mean gated_mean free_count gated_count
while {[llength $chain]} {
  puts [format "clock drive: free-running mean %.3f ns over %d registers, gated mean %.3f ns over %d" \
    $free_mean $free_count $gated_mean $gated_count]
  if {$free_mean <= $gated_mean} break

  # Take out as many buffers as the difference holds, at least one
  set sample [lindex $chain 0 1]
  set stage [expr {[get_property [get_pins [$sample getName]/X] arrival_max_rise] - \
                   [get_property [get_pins [$sample getName]/A] arrival_max_rise]}]
  set count [expr {max(1, int(($free_mean - $gated_mean) / $stage))}]
  foreach entry [lrange $chain 0 [expr {$count - 1}]] {
    set inst [lindex $entry 1]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  set chain [lrange $chain $count end]
  lassign [core_arrivals $gated] free_mean gated_mean free_count gated_count
}
puts "clock drive: $removed delay buffers taken out of the free-running core_clk branch"

# Split clock nets over the fanout limit
# The tree builder drives 16 loads from some of its branch buffers, against the
# kit's limit of 8. A copy of the buffer on the same input takes the eastern half
# of the loads, which adds no level to the tree.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm X] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach entry $moved {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $copy_net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  incr split
}
global_connect
puts "clock drive: $split clock nets split to at most 8 loads"

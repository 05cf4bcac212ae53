# Pins by interface and edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
lassign $::env(NOTCH_BOX) notch_x0 notch_y0 notch_x1 notch_y1

# Place a group of ports in order along a horizontal or vertical die edge. The
# location is the pin's centre, so it is set 1 um inside the edge to keep the
# whole 2 um pin inside the die.
proc place_group {ports layer edge fixed start step} {
  set position $start
  foreach port $ports {
    if {$edge eq "north"} {
      place_pin -pin_name $port -layer $layer -location [list $position [expr {$fixed - 1.0}]] -pin_size {0.30 2.00}
    } elseif {$edge eq "notch"} {
      place_pin -pin_name $port -layer $layer -location [list $position [expr {$fixed + 1.0}]] -pin_size {0.30 2.00}
    } else {
      place_pin -pin_name $port -layer $layer -location [list [expr {$fixed + 1.0}] $position] -pin_size {2.00 0.30}
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Find the gap between u_ctx and u_ring_l1 from the SRAM widths and the row plan
set die_right [ord::dbu_to_microns [$die xMax]]
set context_width [ord::dbu_to_microns [[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getWidth]]
set ring_width [ord::dbu_to_microns [[[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getWidth]]
set context_east [expr {40.0 + $context_width}]
set ring_west [expr {$die_right - 20.0 - 2.0 * $ring_width - 10.0}]
set gap_middle [expr {($context_east + $ring_west) / 2.0}]

# Core clock and interrupt, in the gap between u_ctx and u_ring_l1
place_group {irq core_clk} Metal2 north $die_top [expr {$gap_middle - 5.0}] 10.0

# Samples on the north edge of the notch, under the two rings
set ring_middle [expr {$ring_west + $ring_width + 5.0}]
place_group [concat smp_clk smp_valid [bus smp_data 4]] Metal2 notch $notch_y1 [expr {$ring_middle - 20.0}] 8.0

# Register ring, highest on the west edge of the north arm, below u_ctx
set context_bottom [expr {$die_top - 10.0 - [ord::dbu_to_microns [[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getHeight]]}]
set ring_ports [concat ring_clk ring_in_frame [bus ring_in_data 8] ring_out_frame [bus ring_out_data 8]]
set ring_top [expr {$context_bottom - 40.0}]
place_group $ring_ports Metal3 west 0.0 $ring_top -8.0

# Power manager and reset below the ring
set pm_ports [concat ref_clk [bus pm_stop_req 3] [bus pm_soft_rst 3] [bus pm_stop_ack 3] por_n]
set pm_top [expr {$ring_top - 8.0 * [llength $ring_ports] - 24.0}]
place_group $pm_ports Metal3 west 0.0 $pm_top -8.0

# Test ports at the south end of the north arm, at a closer pitch because
# they switch only in shift
set chains [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
set test_ports [concat test_mode scan_en [bus scan_in $chains] [bus scan_out $chains]]
set test_top [expr {$pm_top - 8.0 * [llength $pm_ports] - 24.0}]
set test_bottom [expr {$test_top - 6.0 * ([llength $test_ports] - 1)}]
if {$test_bottom < $notch_y1 + 20.0} {
  utl::error FLW 903 "test pins reach down to $test_bottom um, below the north arm"
}
place_group $test_ports Metal3 west 0.0 $test_top -6.0

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
puts "pins: $placed of [llength [$block getBTerms]] ports placed"

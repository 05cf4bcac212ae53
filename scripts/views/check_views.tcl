# Hand-off views in a test top

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set work $::env(VIEWS_CHECK_DIR)
file mkdir $work
set failures 0
proc fail {text} {
  puts "views-check: FAIL $text"
  incr ::failures
}

# Read the kit and the block's abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster l2corr]
if {$master eq "NULL"} {
  puts "views-check: FAIL no macro l2corr in $::env(VIEWS_LEF)"
  exit 1
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
puts "views-check: LEF macro [$master getWidth]x[$master getHeight] dbu, [llength $lef_pins] signal pins, supplies $supply_pins"
if {[lsort $supply_pins] ne {VDD VSS}} { fail "supply pins $supply_pins" }

# Read both corners' models
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $::env(VIEWS_LIBERTY_SLOW)
read_liberty -corner fast $::env(VIEWS_LIBERTY_FAST)

# Compare the models' pins with the LEF
foreach library [get_libs l2corr_*] {
  set library_name [get_name $library]
  set names {}
  foreach port [get_lib_pins -quiet $library_name/l2corr/*] {
    lappend names [get_name $port]
  }
  set buses [lsort -unique [lmap name $names { if {![regexp {^(\w+)\[\d+\]$} $name -> bus]} continue; set bus }]]
  set model_pins [lmap name $names { if {$name in $buses} continue; set name }]
  set missing [lmap pin $lef_pins { if {$pin in $model_pins} continue; set pin }]
  set extra [lmap pin $model_pins { if {$pin in $lef_pins} continue; set pin }]
  puts "views-check: $library_name has [llength $model_pins] pins"
  if {[llength $missing] || [llength $extra]} {
    fail "$library_name differs from the LEF: missing {$missing}, extra {$extra}"
  }
}
if {[llength [get_libs l2corr_*]] != 2} { fail "expected two l2corr libraries, read [llength [get_libs l2corr_*]]" }

# Write a top with the block, one register into ring_in_data[0] and one
# from irq
set buses {}
foreach pin $lef_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus index]} {
    if {![dict exists $buses $bus] || [dict get $buses $bus] < $index} { dict set buses $bus $index }
  } else {
    dict set buses $pin -1
  }
}
set verilog [open $work/views_top.v w]
puts $verilog "module views_top ("
puts $verilog "  [join [dict keys $buses] ",\n  "]"
puts $verilog ");"
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  regexp {^(\w+)} [$mterm getName] -> bus
  set width [dict get $buses $bus]
  set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
  dict set declarations $bus "  [string tolower [$mterm getIoType]] $range$bus;"
}
puts $verilog [join [dict values $declarations] "\n"]
puts $verilog "  wire ring_bit;\n  wire block_irq;"
puts $verilog "  sg13g2_dfrbpq_1 ring_register (.CLK(ring_clk), .D(ring_in_data\[0\]), .RESET_B(por_n), .Q(ring_bit));"
puts $verilog "  sg13g2_dfrbpq_1 irq_register (.CLK(core_clk), .D(block_irq), .RESET_B(por_n), .Q(irq));"
set connections {}
dict for {bus width} $buses {
  if {$bus eq "ring_in_data"} {
    lappend connections ".ring_in_data({ring_in_data\[7:1\], ring_bit})"
  } elseif {$bus eq "irq"} {
    lappend connections ".irq(block_irq)"
  } else {
    lappend connections ".$bus\($bus\)"
  }
}
puts $verilog "  l2corr u_block (\n    [join $connections ",\n    "]\n  );"
puts $verilog "endmodule"
close $verilog
read_verilog $work/views_top.v
link_design views_top
puts "views-check: linked views_top with u_block"

# Time one path into the block and one out of it at each corner
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name smp_clk -period 25.0 [get_ports smp_clk]
create_clock -name ref_clk -period 38.461 [get_ports ref_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set clock_to_output {}

# Read each result before the next search, which frees the paths of the last one.
foreach corner {slow fast} {
  set into [find_timing_paths -scenes $corner -from [get_pins ring_register/CLK] -to [get_pins {u_block/ring_in_data[0]}]]
  if {[llength $into] == 0} {
    fail "no setup check at u_block/ring_in_data\[0\] at $corner"
    continue
  }
  set slack [get_property [lindex $into 0] slack]
  set out [find_timing_paths -scenes $corner -from [get_pins u_block/irq] -to [get_pins irq_register/D]]
  if {[llength $out] == 0} {
    fail "no path from u_block/irq at $corner"
    continue
  }
  set arrival [expr {[[lindex $out 0] data_arrival_time] * 1e9}]
  dict set clock_to_output $corner $arrival
  puts [format "views-check: %s ring_in_data\[0\] setup slack %.3f ns, irq arrives %.3f ns after core_clk" $corner $slack $arrival]
}
if {[dict size $clock_to_output] == 2 && [dict get $clock_to_output fast] >= [dict get $clock_to_output slow]} {
  fail "the fast model's irq arrival is not below the slow model's"
}

# Place the block in a die with a margin of about 100 um, on the tracks of
# the block's own flow
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set die_width [expr {$width + 200.0}]
set die_height [expr {$height + 200.0}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "10.08 11.34 [expr {$die_width - 10.08}] [expr {$die_height - 11.34}]" -site CoreSite
source [file dirname [info script]]/../../flow/tracks.tcl
place_macro -macro_name u_block -location {100.32 100.38} -orientation R0
cut_rows -halo_width_x 5 -halo_width_y 5
place_pins -hor_layers Metal3 -ver_layers Metal2
place_inst -name ring_register -location "40 [expr {100 + $height / 2}]" -status PLACED
place_inst -name irq_register -location "[expr {100 + $width / 3}] [expr {$height + 150}]" -status PLACED
detailed_placement

# Cross the block with 5 um TopMetal2 straps centred on y = 25 um (VDD) and
# 75 um (VSS) in every 100 um of the block, as its sign-off assumes. The two
# registers stay off the supplies, because only the block's feed is under test.
add_global_connection -net VDD -inst_pattern {^u_block$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_block$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / 1000.0}]
set strap_offset [expr {100.38 + 25.0 - $core_bottom}]
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -pitch 100.0 -spacing 45.0 -offset $strap_offset -nets {VDD VSS}
define_pdn_grid -macro -name block -instances u_block -halo {0 0 0 0}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# Count the TopVia2 cuts over the block
set block [ord::get_db_block]
set inst_box [[$block findInst u_block] getBBox]
foreach net_name {VDD VSS} {
  set cuts 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
      if {[$box xMin] >= [$inst_box xMin] && [$box xMax] <= [$inst_box xMax] && [$box yMin] >= [$inst_box yMin] && [$box yMax] <= [$inst_box yMax]} {
        incr cuts
      }
    }
  }
  puts "views-check: $net_name fed at $cuts TopVia2 arrays over the block"
  if {$cuts == 0} { fail "$net_name has no TopVia2 over the block" }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -dont_require_terminals -error_file $work/grid_$net_name.rpt} message]} {
    fail "check_power_grid $net_name: $message"
  }
}

# Route the top's signals, with TopMetal2 open over the block
set_routing_layers -signal Metal2-TopMetal2
global_route -congestion_report_file $work/congestion.rpt
file delete -force $work/route_drc.rpt
detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 8
set violations 0
if {[file exists $work/route_drc.rpt]} {
  set report [open $work/route_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
puts "views-check: detailed route of [llength [get_nets *]] top nets left $violations violations"
if {$violations != 0} { fail "$violations routing violations, see $work/route_drc.rpt" }
write_db $work/views_top.odb

if {$failures} {
  puts "views-check: FAIL $failures problem(s)"
  exit 1
}
puts "views-check: PASS LEF and Liberty in the test top"

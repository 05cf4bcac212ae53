# Placed timing and picture

source $::env(SCRIPTS_DIR)/load.tcl
set placed [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "3_6_place_repair_timing.odb"}]
set placed_sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "3_place.sdc"}]
load_design $placed $placed_sdc
estimate_parasitics -placement
set record_dir $::env(RECORD_DIR)
file mkdir $record_dir
puts "report_place: writing to $record_dir"

# Report setup at the slow corner, one worst path per clock
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_tns -digits 3
report_worst_slack -max -digits 3
foreach clock {core_clk smp_clk ref_clk ring_clk} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -path_group $clock]
  if {[llength $paths]} {
    puts [format "FIGURE setup_wns_%s_ns %.3f" $clock [get_property [lindex $paths 0] slack]]
  }
}

# Report the SRAM read paths, which start at DOUT and end at the capture flop
set dout_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[string match RM_IHPSG13_* [get_property [get_lib_cells -of_objects $inst] name]]} {
    lappend dout_pins {*}[get_pins -of_objects $inst -filter "direction == output"]
  }
}
set sram_paths [find_timing_paths -through $dout_pins -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1]
set sram_worst 1e9
foreach path $sram_paths {
  set sram_worst [expr {min($sram_worst, [get_property $path slack])}]
}
puts [format "FIGURE sram_read_wns_ns %.3f" $sram_worst]
report_checks -through $dout_pins -path_delay max -corner slow -format full_clock_expanded

# Report hold at both corners before the tree
foreach corner {slow fast} {
  set hold_worst 1e9
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
    set hold_worst [expr {min($hold_worst, [get_property $path slack])}]
  }
  puts [format "FIGURE hold_wns_%s_ns %.3f" $corner $hold_worst]
}

# Report the area
report_design_area

# Save the placement picture
write_def $record_dir/placed.def
exec klayout -b -r $::env(FLOW_DIR)/picture.py -rd def_file=$record_dir/placed.def -rd png_file=$record_dir/placement.png >@ stdout
file delete $record_dir/placed.def

# Route globally to measure congestion, which the placement estimate overstates
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $record_dir/congestion.rpt

# Standalone constraints in plain sta

set sdc_file $::env(VIEWS_SDC)
puts "views-check: reading $sdc_file in sta"

# Refuse anything that needs this repository's scripts
set file [open $sdc_file]
set text [read $file]
close $file
foreach pattern {{^\s*source\s} {\$[A-Za-z]} {^\s*proc\s} {at_mean_arrival} {/opt/signoff}} {
  if {[regexp -line $pattern $text line]} {
    puts "views-check: FAIL $sdc_file is not standalone: $line"
    exit 1
  }
}

# Read the netlist and the constraints
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $::env(VIEWS_SRAMS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design l2corr
if {[catch {read_sdc $sdc_file} message]} {
  puts "views-check: FAIL $sdc_file: $message"
  exit 1
}

# Count what the file set up
set clocks [llength [all_clocks]]
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "views-check: %d clocks, worst setup slack %.3f ns and hold %.3f ns without parasitics" $clocks $setup $hold]
if {$clocks != 4} {
  puts "views-check: FAIL expected 4 clocks, found $clocks"
  exit 1
}
puts "views-check: PASS [file tail $sdc_file]"

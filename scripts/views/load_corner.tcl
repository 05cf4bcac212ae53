# Final database at one corner

set corner $::env(VIEWS_CORNER)
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} {
  puts "views: FAIL unknown corner $corner"
  exit 1
}
set corner_name [dict get $cell_views $corner]

# Read this corner's cells and SRAMs, then the database
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
foreach master $::env(VIEWS_SRAMS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_views $corner].lib
}
read_db $::env(VIEWS_ODB)

# Read the parasitics of this corner
set spef $::env(VIEWS_SPEF)
if {![file exists $spef]} {
  puts "views: FAIL no parasitics at $spef"
  exit 1
}
read_spef $spef
puts "views: [file tail $::env(VIEWS_ODB)] at $corner with [file tail $spef]"

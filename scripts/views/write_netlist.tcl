# Final netlists

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $::env(VIEWS_SRAMS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(VIEWS_ODB)

# Leave out the cells without signal pins, which are the fill cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
set used 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} { incr used }
}
puts "views: leaving out $used instances of $physical"

# Write the netlist without and with supply pins
write_verilog -remove_cells $physical $::env(VIEWS_DIR)/l2corr.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_DIR)/l2corr.pg.v
puts "views: wrote l2corr.v and l2corr.pg.v in $::env(VIEWS_DIR)"

# Clear every dont_touch flag of a database in place (one-off step)
#
# Used once, on run 19's tree database (4_cts.odb), whose product SRAM lane
# buffers were dont_touch from global placement on. The global-route hold repair
# stopped on them (RSZ-3009), and the flow no longer sets the flag. Run as
#   CLEAR_ODB=<database> openroad -no_init -exit flow/clear_dont_touch.tcl
read_db $::env(CLEAR_ODB)
set cleared 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr cleared
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr cleared
  }
}
puts "clear_dont_touch: $cleared flags cleared in $::env(CLEAR_ODB)"
write_db $::env(CLEAR_ODB)

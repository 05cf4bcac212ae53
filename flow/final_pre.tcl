# Before the final report

# Release the notch obstructions on the reserved layers (LOCKED, LOCKED1 and
# LOCKED2), which the floorplan made together with those on the metals. The
# final report deletes every obstruction before it writes the DEF, and it stops
# on an obstruction marked as reserved for the system.
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr released
  }
}
puts "final_pre: $released reserved obstructions released"

# Supply connections of new cells

# Connect the buffers that repair has added since the grid was built.
# global_connect skips a dont_touch instance (ODB-0383), so the product SRAM
# lane buffers, which are dont_touch from global placement on, are connected
# with the flag cleared for the moment.
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_cells $inst
  }
}
global_connect
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}

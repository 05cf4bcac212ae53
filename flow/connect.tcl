# Supply connections of new cells

# Connect the buffers that repair has added since the grid was built.
# global_connect skips a dont_touch instance (ODB-0383), so a dont_touch cell
# is connected with its flag cleared for the moment. In run 19 the product SRAM
# lane buffers were dont_touch through placement and the trees.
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

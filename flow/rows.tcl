# Rows around the SRAMs

# Cut the rows under each SRAM and its halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Clock root gates next to their pins
source $::env(FLOW_DIR)/clock_roots.tcl

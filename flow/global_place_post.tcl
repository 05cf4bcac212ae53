# After global placement

source $::env(FLOW_DIR)/scan_stitch.tcl

# Connect the supplies of the port and repair buffers that global placement added
global_connect

# Supply connections of new cells

# Connect the buffers that repair has added since the grid was built
global_connect

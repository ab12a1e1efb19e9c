# Supply connection of new cells

# Connect the buffers that placement and repair add, since the flow does so only at the end.
global_connect

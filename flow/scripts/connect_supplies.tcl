# Supply connection of new cells

# Connect the buffers that placement repair added, so the placed database
# has no cell off the grid
global_connect

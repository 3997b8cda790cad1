# Placement and repair add buffers after the grid was connected, so their
# supply pins are tied again before the placed database is written.
global_connect

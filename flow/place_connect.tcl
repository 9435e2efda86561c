# ----------------------------------------------------------------------
# place_connect.tcl    Supply pins of cells added by placement
# ----------------------------------------------------------------------

# Port buffers and repair buffers arrive without supply connections
global_connect

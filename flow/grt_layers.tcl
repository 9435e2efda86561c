# ----------------------------------------------------------------------
# grt_layers.tcl    Global routing capacity of each layer
# ----------------------------------------------------------------------

# With the platform's flat 0.25, global routing filled M2 to 46% and M3 to
# 36% but M5 to 11% and M7 to 2%, and the detailed router's first pass
# left 27,950 violations, four in five on M2 and M3 beside the cell pins
# (run r09). Less capacity low down moves the long wires up.
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.45
set_global_routing_layer_adjustment M4    0.30
set_global_routing_layer_adjustment M5-M7 0.15

# ----------------------------------------------------------------------------
# grt_layers.tcl : layer adjustments of the global route, for every session
# that routes globally
# ----------------------------------------------------------------------------

# Metal2 reaches every pin, and the router's first pass left most of its
# shorts there on run 8 (26,889 of 93,952 markers with a tenth held back),
# so it keeps 0.15 and Metal3 0.05. Larger reserves overflowed, over nets
# that must run around an SRAM of the west column.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Global routing layers

# M6 is the only horizontal layer free over the macros, and the wires that
# cross the east shadow stack need nearly all of its tracks there. The stock
# share held back on every layer (a quarter) made that crossing overflow,
# although the detailed router fills it without faults. Release 1.4 kept a
# tenth. M6 now keeps none: no cell or macro has a pin on M6, and the grid's
# pads, which global routing counts as blockages track by track, take one
# track each since release 1.4.1. With a tenth held back, the build with
# the pads at wire height, the port buffers and the empty compare channel
# still ended global routing one track over on one gcell edge at the east
# shadow stack's east edge (x 55.29, y 50.16). The router's region
# adjustment cannot give the macros' columns more than the layer keeps: it
# only takes a further share off.
set_global_routing_layer_adjustment M6 0.0

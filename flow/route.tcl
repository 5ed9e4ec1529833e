# Global routing layers

# M6 is the only horizontal layer free over the macros, and the wires that
# cross the east shadow stack need nearly all of its tracks there. The stock
# share held back on every layer (a quarter) made that crossing overflow,
# although the detailed router fills it without faults. M6 keeps a smaller
# share.
set_global_routing_layer_adjustment M6 0.1

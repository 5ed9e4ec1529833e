# A layout config that the floorplan check must refuse, with routing up to
# M9 and a core area that the layout does not have
export CORE_AREA = 2.16 2.16 185.328 132.624
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9

# The floorplan stage sets no dont-use list of its own, so its timing repair
# would size with cells that the approved list removes.
set_dont_use $::env(DONT_USE_CELLS)

# Functional constraints without their clocks: every group of make group-timing is left without a path
set_load 5 [all_outputs]

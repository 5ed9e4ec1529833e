# A delayed copy of s5_valid's D taken from a spare flop by moving its QN to
# a new net. QN carries the scan chain, so the next flop's SI would be left
# undriven. The mode must stop on it.
set flop {u_checker/s5_valid$_SDFF_PP0_}
spare eco_late SDFHx1 $flop [list D [net_of $flop D] QN eco_late]

# A spare gate put on s5_valid's D net without taking the net's own driver
# off, so the net has two drivers. The mode must stop on it.
set flop {u_checker/s5_valid$_SDFF_PP0_}
spare eco_force NAND2x1 $flop [list A [net_of $flop QN] Y [net_of $flop D]]

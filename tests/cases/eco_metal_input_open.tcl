# s5_valid's D gated by an enable that no line of the patch drives, so an
# input of the spare AND2 is left open. The mode must stop on it.
set flop {u_checker/s5_valid$_SDFF_PP0_}
spare eco_gate AND2x2 $flop [list A [net_of $flop D] B eco_enable Y eco_gate]
connect $flop D eco_gate

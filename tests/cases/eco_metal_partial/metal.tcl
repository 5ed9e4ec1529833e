# The D input of the verdict pipeline's s5_valid taken through four spares,
# each used in part: an AOI21 and an OAI21 through B alone, an AOI22
# through its A term, then an inverter. The four inversions keep the
# function, so the equivalence proves that every spare works as used.
set flop {u_checker/s5_valid$_SDFF_PP0_}
set d_net [net_of $flop D]

spare eco_valid_a AOI21x1 $flop [list B $d_net Y eco_valid_a]
spare eco_valid_b OAI21x1 $flop {B eco_valid_a Y eco_valid_b}
spare eco_valid_c AOI22x1 $flop {A1 eco_valid_b A2 eco_valid_b Y eco_valid_c}
spare eco_valid_d INVx1 $flop {A eco_valid_c Y eco_valid_d}
connect $flop D eco_valid_d

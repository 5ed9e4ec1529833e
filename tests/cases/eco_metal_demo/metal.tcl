# rsp_last cleared at the edge where the message reset asserts, as rsp_valid
# already is, so the response port shows its reset value during the reset.
# The message reset's next state is the D input of the reset flop.
set flop {u_responder/u_message_port/rsp_last$_DFFE_PP_}
set msg_rst_next [net_of {u_reset_ctrl/u_msg_sync/rst$_DFF_P_} D]

spare demo_rsp_last_inv INVx1 $flop [list A [net_of $flop D] Y eco_rsp_last_d_n]
spare demo_rsp_last_nor NOR2x1 $flop [list A eco_rsp_last_d_n B $msg_rst_next Y eco_rsp_last_d]
connect $flop D eco_rsp_last_d

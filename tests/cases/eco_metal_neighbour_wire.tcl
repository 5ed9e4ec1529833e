# The demonstration change with an untouched net ripped up and held to M5
# and above, as if the router had moved it to make way, which it did to
# net3074 in release 1.3. The net keeps its pins, so its new wires are a
# change outside the patch and the mode must stop on it.
set flop {u_responder/u_message_port/rsp_last$_DFFE_PP_}
set msg_rst_next [net_of {u_reset_ctrl/u_msg_sync/rst$_DFF_P_} D]
spare demo_rsp_last_inv INVx1 $flop [list A [net_of $flop D] Y eco_rsp_last_d_n]
spare demo_rsp_last_nor NOR2x1 $flop [list A eco_rsp_last_d_n B $msg_rst_next Y eco_rsp_last_d]
connect $flop D eco_rsp_last_d

set neighbour [net_of {u_responder/u_message_port/rsp_valid$_DFFE_PP_} D]
odb::dbWire_destroy [[::eco_metal::net $neighbour] getWire]
set_net_routing -layers M5-M7 [get_nets $neighbour]

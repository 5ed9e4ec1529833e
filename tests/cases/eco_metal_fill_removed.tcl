# The demonstration change with the filler cell nearest to the flop taken
# out. Fill is part of the base layers, so the mode must stop on it.
set flop {u_responder/u_message_port/rsp_last$_DFFE_PP_}
set msg_rst_next [net_of {u_reset_ctrl/u_msg_sync/rst$_DFF_P_} D]
spare demo_rsp_last_inv INVx1 $flop [list A [net_of $flop D] Y eco_rsp_last_d_n]
spare demo_rsp_last_nor NOR2x1 $flop [list A eco_rsp_last_d_n B $msg_rst_next Y eco_rsp_last_d]
connect $flop D eco_rsp_last_d

set block [ord::get_db_block]
lassign [[::eco_metal::inst $flop] getLocation] flop_x flop_y
set nearest ""
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
}
odb::dbInst_destroy $nearest

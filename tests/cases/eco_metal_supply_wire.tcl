# The demonstration change with a 2 um piece of VSS drawn on M8 beside its
# first strap there. A metal-only change must leave the supply as it is, so
# the mode must stop on it.
set flop {u_responder/u_message_port/rsp_last$_DFFE_PP_}
set msg_rst_next [net_of {u_reset_ctrl/u_msg_sync/rst$_DFF_P_} D]
spare demo_rsp_last_inv INVx1 $flop [list A [net_of $flop D] Y eco_rsp_last_d_n]
spare demo_rsp_last_nor NOR2x1 $flop [list A eco_rsp_last_d_n B $msg_rst_next Y eco_rsp_last_d]
connect $flop D eco_rsp_last_d

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
      set strap $box
      break
    }
  }
  if {[info exists strap]} {
    break
  }
}
set x [expr {[$strap xMax] + $dbu}]
set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
odb::dbSBox_create [$strap getSWire] [$strap getTechLayer] $x $y [expr {$x + [$strap getDY]}] [expr {$y + 2 * $dbu}] STRIPE

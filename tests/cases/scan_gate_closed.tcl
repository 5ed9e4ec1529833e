# The chains stay whole, but one clock gate loses its test enable to a tie
# cell, so its flops stop in shift while the chain trace still passes. The
# gate picked is the AXI read address gate, whose enable is low in shift.
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_ar_gate* [$inst getName]]} {
    set gate $inst
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low

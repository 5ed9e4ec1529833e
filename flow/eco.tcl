# ECO on the routed block: repairs left on the extracted routes

# Metal-only mode
# With ECO_MODE=metal, eco_metal.tcl maps the patch in ECO_PATCH onto the
# spare cells instead, and the session ends before the hold repair below.
# The flow runs this script outside a procedure, where return is refused.
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "metal"} {
  source [file join [file dirname [info script]] eco_metal.tcl]
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl

# The routed, filled block of the base flow with the parasitics of its final
# report. Port budgets count from the mean clock arrival, which moves by a
# few picoseconds once the tree is routed and extracted, so the constraints
# are read again against the built tree, as sign-off reads them.
# Read before the parasitics, the west port's budgets came out 8 ps later
# at the fast corner than sign-off's, so the parasitics are read on both
# sides of the constraints.
proc read_constraints {sdc} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

load_design 6_final.odb 6_final.sdc
read_constraints $::env(FLOW_SDC)

# The stage loads the design without the flow's dont-use list, so a repair
# here could pick cells that the approved cell list bars.
set_dont_use $::env(DONT_USE_CELLS)

proc hold_buffer_count {} {
  llength [get_cells -quiet hold*]
}

proc repair_hold {} {
  set options {}
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    set options $::env(HOLD_REPAIR_ARGS)
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$options -verbose
}

set margin $::env(ECO_HOLD_MARGIN)

# Hold in both modes
# In shift mode the three clocks are one synchronous family at 100 MHz, so
# the hold checks that the functional constraints leave out apply: from the
# scan inputs, across the lockup latches, and into the first stage of each
# synchronizer, which is no scan flop and still takes its D input.
report_worst_slack -max
report_worst_slack -min
set func_hold [sta::worst_slack -min]
set_mode shift
read_constraints $::env(SHIFT_SDC)
report_worst_slack -min
set shift_hold [sta::worst_slack -min]
utl::info FLW 972 [format "ECO: worst hold %.2f ps functional, %.2f ps shift, margin %s ps" \
  $func_hold $shift_hold $margin]

# Repair, then place and route what changed
# The fillers go first, since the repair finds no room in full rows. The
# router then takes up its guides again from the wires that are left.
if {$func_hold >= $margin && $shift_hold >= $margin} {
  utl::info FLW 970 "ECO: nothing to repair; the routed block is written unchanged"
} else {
  remove_fillers
  set cells_before [llength [get_cells *]]
  set hold_before [hold_buffer_count]
  set_mode func
  read_constraints $::env(FLOW_SDC)
  repair_hold
  set_mode shift
  read_constraints $::env(SHIFT_SDC)
  repair_hold
  set inserted [expr {[hold_buffer_count] - $hold_before}]
  set changed [expr {[llength [get_cells *]] - $cells_before}]

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  utl::info FLW 971 "ECO: $inserted hold buffers inserted, [expr {$changed - $inserted}] other cells"
}

set eco_results $::env(ECO_RESULTS_DIR)
file mkdir $eco_results
orfs_write_db $eco_results/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_1_fill.sdc

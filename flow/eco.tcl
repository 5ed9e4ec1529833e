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
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  read_parasitics
}

# Sign-off's parasitics
# The router's own extraction gives the routed block about 9% more
# capacitance than sign-off's, so port paths read about 1.5 ps more hold
# here than at sign-off. The stage therefore times on sign-off's extraction
# of the base variant, one file a corner, and stops without it.
set ::parasitics_dir [expr {[info exists ::env(ECO_PARASITICS_DIR)] ? $::env(ECO_PARASITICS_DIR) : ""}]
foreach file {SS.spef FF.spef} {
  if {$::parasitics_dir eq "" || ![file exists $::parasitics_dir/$file]} {
    utl::error FLW 974 "no sign-off parasitics $file in '$::parasitics_dir' (ECO_PARASITICS_DIR)"
  }
}

proc read_parasitics {} {
  read_spef -corner slow $::parasitics_dir/SS.spef
  read_spef -corner fast $::parasitics_dir/FF.spef
}

load_design 6_final.odb 6_final.sdc
read_constraints $::env(FLOW_SDC)

# The stage loads the design without the flow's dont-use list, so a repair
# here could pick cells that the approved cell list bars.
set_dont_use $::env(DONT_USE_CELLS)

proc hold_buffer_count {} {
  llength [get_cells -quiet hold*]
}

# Repair margin
# Sign-off times each corner in a session of its own and takes the port
# budgets' reference register per corner. This session holds both corners,
# so its reference can differ. On the same parasitics it read port paths at
# FF 0.6 ps higher than sign-off on the release layout, and 1.8 ps higher
# (west_addr[23]) on the first build of release 1.1. The repair therefore
# works to the margin and ECO_HOLD_READING above it.
set margin [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_READING)}]

proc repair_hold {} {
  set options {}
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    set options $::env(HOLD_REPAIR_ARGS)
  }
  repair_timing -hold -hold_margin $::margin {*}$options -verbose
}

# clk_axi against clk_core on the extracted routes
# The tree matches the two on its placement estimate, to half a chain buffer
# averaged over the corners. On release 1.0 the routes then left clk_axi
# 11.1 ps (slow) and 10.3 ps (fast) after the register file. A chain buffer
# is 19 ps at slow and 11 ps at fast, coarser than that, and the two corners
# move apart. So the chain may here lose or gain one buffer, and then some
# of its buffers change flavour in the same footprint and wiring (SLVT
# faster, RVT slower, each by its own share at the two corners). Of all such
# changes, the one that leaves the worse corner closest is made.
proc register_pins {clock instance} {
  lmap pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    expr {[string match $instance/* [get_full_name $pin]] ? $pin : [continue]}
  }
}

proc mean_arrival {pins clock scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 975 "no arrival of $clock at [llength $pins] pins"
  }
  expr {$total / $count}
}

proc axi_offsets {} {
  lmap scene [sta::scenes] {
    expr {[mean_arrival $::axi_pins clk_axi [$scene name]] - [mean_arrival $::core_pins clk_core [$scene name]]}
  }
}

proc worst_offset {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

proc offset_text {offsets} {
  join [lmap scene [sta::scenes] offset $offsets {format "%+.1f ps %s" $offset [$scene name]}] ", "
}

proc swap_master {buffer master} {
  unset_dont_touch [get_cells $buffer]
  replace_cell [get_cells $buffer] $master
  set_dont_touch [get_cells $buffer]
}

set ::fillers_removed 0
set clock_edited 0
set ::core_pins [register_pins clk_core u_reg_file]
set ::axi_pins [register_pins clk_axi u_axi_port]
set axi_port_net [get_nets -of_objects [get_ports clk_axi]]
set chain [lmap cell [get_cells -quiet clk_axi_delay*] {get_full_name $cell}]
set middle ""
foreach buffer $chain {
  if {[get_full_name [get_nets -of_objects [get_pins $buffer/A]]] ne [get_full_name $axi_port_net]} {
    set middle $buffer
    break
  }
}
if {$middle eq "" || [get_property [get_cells $middle] ref_name] ne "BUFx2_ASAP7_75t_L"} {
  utl::error FLW 976 "no BUFx2_ASAP7_75t_L of the clk_axi chain off the port net among [llength $chain]"
}

# What one buffer and one change of flavour are worth
set offsets [axi_offsets]
set step [lmap scene [sta::scenes] {
  expr {[mean_arrival [get_pins $middle/Y] clk_axi [$scene name]] - [mean_arrival [get_pins $middle/A] clk_axi [$scene name]]}
}]
set shares {}
foreach flavour {SL R} {
  swap_master $middle BUFx2_ASAP7_75t_$flavour
  dict set shares $flavour [lmap trial [axi_offsets] offset $offsets {expr {$trial - $offset}}]
  swap_master $middle BUFx2_ASAP7_75t_L
}
utl::info FLW 973 "ECO: clk_axi against clk_core at the register file [offset_text $offsets]; a chain buffer\
  [offset_text $step], SLVT [offset_text [dict get $shares SL]], RVT [offset_text [dict get $shares R]]"

# The router's reading
# The clock report and the hand-off views read the router's own extraction.
# On the first build with the clk_axi window it put clk_axi 2.7 ps (slow)
# and 1.6 ps (fast) later against the register file than sign-off's
# extraction did, so the change is judged on both readings.
set router_spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $router_spef]} {
  utl::error FLW 978 "no router parasitics $router_spef for the clk_axi trim"
}
read_spef -corner slow $router_spef
read_spef -corner fast $router_spef
set router_offsets [axi_offsets]
read_parasitics
utl::info FLW 979 "ECO: clk_axi against clk_core at the register file on the router's parasitics\
  [offset_text $router_offsets]"

# The closest change
proc predict {offsets buffers count flavour} {
  lmap offset $offsets one $::step share [dict get $::shares $flavour] {
    expr {$offset + $buffers * $one + $count * $share}
  }
}

set best [list [worst_offset [concat $offsets $router_offsets]] 0 SL 0 $offsets $router_offsets]
foreach buffers {-1 0 1} {
  foreach flavour {SL R} {
    for {set count 0} {$count <= [llength $chain] + $buffers - 1} {incr count} {
      set predicted [predict $offsets $buffers $count $flavour]
      set router_predicted [predict $router_offsets $buffers $count $flavour]
      set worst [worst_offset [concat $predicted $router_predicted]]
      if {$worst < [lindex $best 0]} {
        set best [list $worst $buffers $flavour $count $predicted $router_predicted]
      }
    }
  }
}
lassign $best worst buffers flavour count predicted router_predicted

if {$buffers < 0} {
  unset_dont_touch [get_cells $middle]
  remove_buffers $middle
  set chain [lsearch -all -inline -not -exact $chain $middle]
  set clock_edited 1
} elseif {$buffers > 0} {
  remove_fillers
  set ::fillers_removed 1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[ord::get_db_block] findInst $middle] getLocation] x y
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $axi_port_net -buffer_name clk_axi_delay \
    -net_name clk_axi_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch $buffer
  lappend chain [get_full_name $buffer]
  set clock_edited 1
}
foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
  swap_master $buffer BUFx2_ASAP7_75t_$flavour
}
if {$buffers != 0 || $count > 0} {
  read_constraints $::env(FLOW_SDC)
}
utl::info FLW 977 [format "ECO: clk_axi chain %+d buffers, %d of them BUFx2_ASAP7_75t_%s; about %s (router %s), now %s" \
  $buffers $count $flavour [offset_text $predicted] [offset_text $router_predicted] [offset_text [axi_offsets]]]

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

# scan_en's setup in the shift mode
# The flow's constraints leave scan_en's setup out, so its buffers come out
# as a chain of up to 16 stages, and the clk_msg flops at its far end can
# miss the early edge of the clk_msg window. On release 2.2's first layout
# they read -237.8 ps at SS. The repair works to a margin above sign-off's
# bar, since the rerouted nets read a little differently.
set shift_setup_margin $::env(ECO_SHIFT_SETUP_MARGIN)
report_worst_slack -max
set shift_setup [sta::worst_slack -max]
utl::info FLW 969 [format "ECO: worst shift setup %.2f ps, margin %s ps" $shift_setup $shift_setup_margin]

# Repair, then place and route what changed
# The fillers go first, since the repair finds no room in full rows. The
# router then takes up its guides again from the wires that are left.
if {!$clock_edited && $func_hold >= $margin && $shift_hold >= $margin && $shift_setup >= $shift_setup_margin} {
  utl::info FLW 970 "ECO: no hold to repair and no cell to place; the routed wiring is written unchanged"
} else {
  if {!$::fillers_removed} {
    remove_fillers
  }
  set cells_before [llength [get_cells *]]
  set hold_before [hold_buffer_count]
  if {$shift_setup < $shift_setup_margin} {
    repair_timing -setup -setup_margin $shift_setup_margin -sequence sizeup,vt_swap,buffer -skip_last_gasp -verbose
    utl::info FLW 969 [format "ECO: worst shift setup %.2f ps after the repair" [sta::worst_slack -max]]
  }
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

# tdisp_engine, scan shift mode (ps, fF)

# Clocks
# The tester drives all three clock ports at 100 MHz, so the three clocks are one synchronous family. The top may
# bring clk_axi and clk_msg to their pins within a window of clk_core each (see the two clock pairs below). A chain
# that changes clock does so through a lockup latch.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]
create_clock -name clk_msg -period 10000 [get_ports clk_msg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Shift mode holds test_mode high, so every clock gate is open while the chains shift. The scan enable is not held,
# so that its paths into every scan flop are timed against the tester's budget with the other clk_core inputs. The
# functional paths into the D inputs are then timed too, at the 10 ns period.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays take 10% at every corner.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# The tester owns every pin while the chains shift, and each pin has half of the 10 ns period outside the block.
# Each scan pin is timed against the clock of the flop that it meets. As stitched, chain 0 starts on clk_axi,
# chain 15 runs on clk_msg alone and chain 14 changes from clk_core to clk_msg, so its scan_out leaves a clk_msg
# flop too. All other chain ends are on clk_core.
set scan_core_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                             scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]

# clk_core: host writes, entropy and scan
# scan_en is timed into the flops of all three clocks, so its budget is against clk_core, where the top changes it.
set core [at_mean_arrival clk_core]
set core_in [get_ports {west_valid west_kind west_addr* west_rid* west_data* west_strb* rng_valid rng_data*}]
set core_out [get_ports {west_ready east_* rng_ready}]
set_input_delay {*}$core -max 5000 [concat $core_in $scan_core_in [get_ports scan_en]]
set_input_delay {*}$core -min 0 [concat $core_in $scan_core_in [get_ports scan_en]]
set_output_delay {*}$core -max 5000 [concat $core_out $scan_core_out]
set_output_delay {*}$core -min 0 [concat $core_out $scan_core_out]

# clk_axi: control port and the head of chain 0
set axi [at_mean_arrival clk_axi]
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr*
                       axi_rready scan_in[0]}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi -max 5000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 5000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# clk_msg: request and response streams, chain 15 and the tail of chain 14
set msg [at_mean_arrival clk_msg]
set msg_in [get_ports {req_valid req_data* req_keep* req_last rsp_ready scan_in[15]}]
set msg_out [get_ports {req_ready rsp_valid rsp_data* rsp_keep* rsp_last scan_out[14] scan_out[15]}]
set_input_delay {*}$msg -max 5000 $msg_in
set_input_delay {*}$msg -min 0 $msg_in
set_output_delay {*}$msg -max 5000 $msg_out
set_output_delay {*}$msg -min 0 $msg_out

# clk_core and clk_axi
# The top must hold clk_axi within the functional mode's window of clk_core while the chains shift too: up to
# 27 ps after it or 26 ps before it at the pins. This mode still times the register file against the AXI
# registers and the lockup latch where chain 0 changes from clk_axi to clk_core, so those paths are timed over
# the window on top of the 35 ps and 8 ps of every clock.
set axi_late 27
set axi_early 26
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_axi] -setup [expr {35 + $axi_early}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_axi] -hold [expr {8 + $axi_late}]
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_core] -setup [expr {35 + $axi_late}]
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_core] -hold [expr {8 + $axi_early}]

# clk_core and clk_msg
# The top must bring clk_msg to its pin no more than 3,500 ps before and 150 ps after clk_core while the chains
# shift. The window comes from scan_en, which the top changes 0 to 5,000 ps after clk_core and which reaches the
# clk_msg flops late. With clk_msg earlier they miss its setup, and with clk_msg later they miss its hold and switch
# between shift and capture one edge before the rest. Both edges of the window are the uncertainties between the
# two clocks below, so scan_en is timed at every clk_msg flop against clk_msg 3,500 ps early (setup) and 150 ps
# late (hold). scripts/shift_window.tcl reads the same window a second time (integration notes, Scan). The only
# shift data between the two clocks is the hop of chain 14 from its last clk_core flop through scan_lockup_14_0,
# open while clk_core is low, to its first clk_msg flop. It is timed over the window on top of the 35 ps and 8 ps
# of every clock.
set msg_early 3500
set msg_late 150
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_msg] -setup [expr {35 + $msg_early}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_msg] -hold [expr {8 + $msg_late}]
set_clock_uncertainty -from [get_clocks clk_msg] -to [get_clocks clk_core] -setup [expr {35 + $msg_late}]
set_clock_uncertainty -from [get_clocks clk_msg] -to [get_clocks clk_core] -hold [expr {8 + $msg_early}]

# Every other path between the two clocks ends on the D input of a scan flop, which the scan enable deselects, or
# on the first stage of a synchronizer, which is on no chain, so it carries no shift data. The timer still times
# those D inputs, because the scan flop's arcs carry no condition on the scan enable. These paths keep the
# functional bound of one core period of the 1 GHz grade and have no hold check. The bound from clk_core starts at
# its rising-edge flops only, so that the latch's hop and scan_en, which the tester drives against clk_core, stay
# timed against the window.
set core_flops [all_registers -rise_clock [get_clocks clk_core] -edge_triggered]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_msg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_msg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from $core_flops -to [get_clocks clk_msg]
set_false_path -hold -from $core_flops -to [get_clocks clk_msg]

# clk_axi and clk_msg
# Each stands within its own window of clk_core, so the two may be apart by both windows together. No path joins
# them today, and any that comes is timed over that sum.
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_msg] -setup [expr {35 + $msg_early + $axi_late}]
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_msg] -hold [expr {8 + $msg_late + $axi_early}]
set_clock_uncertainty -from [get_clocks clk_msg] -to [get_clocks clk_axi] -setup [expr {35 + $msg_late + $axi_early}]
set_clock_uncertainty -from [get_clocks clk_msg] -to [get_clocks clk_axi] -hold [expr {8 + $msg_early + $axi_late}]

# Resets
# The resets stay asynchronous pins in this mode and still enter each domain through a reset synchronizer,
# whose first stage is on no chain. The wire to that stage keeps the functional bound, and hold does not apply.
set resets [get_ports {rst_core_n rst_axi_n rst_msg_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

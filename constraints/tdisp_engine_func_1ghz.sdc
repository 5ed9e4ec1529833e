# tdisp_engine, functional mode of the 1 GHz grade (ps, fF)

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]

# clk_axi is divided from clk_core outside the block and arrives on its own port, rising with clk_core. Inside
# the block there is no path from clk_core to clk_axi for a generated clock to trace, so it is a clock of its
# own with the divided period and the same edge at 0. Both are timed against each other as synchronous.
create_clock -name clk_axi -period 2000 -waveform {0 1000} [get_ports clk_axi]

create_clock -name clk_msg -period 2000 [get_ports clk_msg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Functional mode holds the scan enable low, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so each clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]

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
# The port delays outside the block are those of the 900 MHz grade, since they are delays of the logic and wires
# outside.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_core: host writes in (west)
set core [at_mean_arrival clk_core]
set west_in [get_ports {west_valid west_kind west_addr* west_rid* west_data* west_strb*}]
set_input_delay {*}$core -max 450 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 450 [get_ports west_ready]
set_output_delay {*}$core -min 0 [get_ports west_ready]

# clk_core: host writes out (east)
set_output_delay {*}$core -max 500 [get_ports east_*]
set_output_delay {*}$core -min 0 [get_ports east_*]

# clk_core: entropy
# The entropy source outside takes half a core period in either direction.
set rng_in [get_ports {rng_valid rng_data*}]
set_input_delay {*}$core -max 500 $rng_in
set_input_delay {*}$core -min 0 $rng_in
set_output_delay {*}$core -max 500 [get_ports rng_ready]
set_output_delay {*}$core -min 0 [get_ports rng_ready]

# clk_axi: control port
set axi [at_mean_arrival clk_axi]
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr*
                       axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi -max 1100 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 1100 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# clk_msg: request and response streams
set msg [at_mean_arrival clk_msg]
set msg_in [get_ports {req_valid req_data* req_keep* req_last rsp_ready}]
set msg_out [get_ports {req_ready rsp_valid rsp_data* rsp_keep* rsp_last}]
set_input_delay {*}$msg -max 800 $msg_in
set_input_delay {*}$msg -min 0 $msg_in
set_output_delay {*}$msg -max 800 $msg_out
set_output_delay {*}$msg -min 0 $msg_out

# clk_core and clk_axi
# The top divides clk_core by two for clk_axi and brings each clock to its pin on a tree of its own, so the two
# pins can be apart. It may bring clk_axi up to 27 ps after clk_core or 26 ps before it, in both speed grades. The
# block's own difference between the AXI channel registers and the register file is timed with the propagated
# trees, on top of that window. Paths between the two clocks are timed over the window on top of the 35 ps and
# 8 ps of every clock. An uncertainty between two clocks takes the place of the clocks' own, so each value holds
# both.
set axi_late 27
set axi_early 26
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_axi] -setup [expr {35 + $axi_early}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_axi] -hold [expr {8 + $axi_late}]
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_core] -setup [expr {35 + $axi_late}]
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_core] -hold [expr {8 + $axi_early}]

# clk_core and clk_msg
# The two message FIFOs pass Gray pointers, and the resets their handshakes, through two-flop synchronizers, and
# a FIFO word is read only after its pointer has crossed. Every path between the clocks is held to one core
# period, so that the bits of a pointer reach their synchronizers within one capture edge of each other. The
# clocks are asynchronous, so there is no hold relation to check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_msg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_msg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_msg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_msg]

# Resets
# The three resets are asserted asynchronously at the pins and enter each domain through a reset synchronizer,
# so they have no input delay. The wire to the first stage is held to one core period, and hold does not apply.
set resets [get_ports {rst_core_n rst_axi_n rst_msg_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan
# With scan_en low no flop takes its scan input, yet the timer still sees the scan-in arcs and the last flop of
# each chain driving scan_out. A chain can start or end in any of the three domains, so these pins are held to
# the shift mode's tester budget of half a 10 ns period instead of a functional clock.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

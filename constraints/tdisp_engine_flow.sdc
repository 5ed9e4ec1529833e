# tdisp_engine, constraints for placement, clock tree and routing (ps, fF)

# The layout is repaired to the 1 GHz grade. The 900 MHz grade differs only in longer periods and bounds.

source [file join [file dirname [file normalize [info script]]] tdisp_engine_func_1ghz.sdc]

# Mode
# With scan_en and test_mode left free, the timer also sees the scan paths from each flop's QN to the next flop's
# SI, so placement, the clock tree and global routing repair their hold too. The functional sign-off mode holds
# both pins by case analysis, and the shift mode test_mode alone.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en
# The top may change scan_en from the clk_core edge on (integration notes, Scan), so its hold into the clk_core
# and clk_axi flops is repaired with the other ports. On release 1.4's first layouts a spare flop on the first
# buffer behind the pin missed it by 12 ps at SS. Its setup belongs to the shift mode, where the pin has half a
# 10 ns period and is timed at both edges of the clk_msg window, so no functional setup applies.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

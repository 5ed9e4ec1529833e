# tdisp_engine, constraints for placement, clock tree and routing (ps, fF)

source [file join [file dirname [file normalize [info script]]] tdisp_engine_func.sdc]

# Mode
# With scan_en and test_mode left free, the timer also sees the scan paths from each flop's QN to the next flop's
# SI, so placement, the clock tree and global routing repair their hold too. The sign-off modes hold both pins by
# case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

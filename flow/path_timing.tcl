# Setup paths between named pins at the slow corner, on sign-off's extraction

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read on both sides of the constraints, as in the ECO stage, since the
# port budgets pick their reference register by arrival.
read_spef -corner slow $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef -corner slow $::env(TIMING_SPEF)

foreach {from to} $::env(TIMING_PATHS) {
  report_checks -path_delay max -corner slow -from [get_pins $from] -to [get_pins $to] \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
}
report_worst_slack -max

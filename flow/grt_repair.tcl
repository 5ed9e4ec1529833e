# Repair on the global routes
# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR),
# because its hold repair goes on padding ends after every one has reached
# the margin (580 buffers reached it on release 1.4, 583 more followed with
# the worst slack unchanged), and the padding made the count vary from run
# to run. Hold here mends only the ends below the margin, as the ECO stage
# does.

repair_design -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

repair_antennas
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The router follows these guides, so they are written again after the repair.
write_guides $::env(RESULTS_DIR)/route.guide

# Hand-off views of the routed block, for the one corner loaded

source $::env(SCRIPTS_DIR)/load.tcl

# Functional constraints against the built tree, without the driving cell
# of the inputs. A driving cell on the clock port would be counted into
# every arc of the timing model.
set ::clock_tree_built 1
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/tdisp_engine.sdc
  write_abstract_lef -bloat_occupied_layers $views/tdisp_engine.lef
}

# Timing model
# The model carries the tree's own delay. The source latency belongs to the
# chip, so it is zero here.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tdisp_engine_$corner $views/tdisp_engine_$corner.lib

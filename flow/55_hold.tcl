# Rugao-DEMOD hold repair after the clock tree

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count

read_db ../cts/rugao_demod.odb
# The fast corner only, as sign-off times it: one corner a session. With the
# slow corner loaded too, a divided clock's latency up to its gate is the
# slow one, and the repair would mend hold misses that do not exist.
set timing_corners {fast}
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(PROJECT_DIR)/flow/constraints/rugao_demod_flow.sdc
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Report the tree at the fast corner
report_clock_tree hold fast clock_tree_fast.rpt

# Repair hold
# Delay cells are left to the repair's own choice among the allowed buffers.
# Setup at the slow corner is judged again in the next stage, which repairs
# it on global route parasitics.
report_worst_slack -min
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_max_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_pairs hold timing.rpt
report_checks -path_delay min -group_path_count 3 > hold_paths.rpt
report_worst_slack -min
report_tns -min
report_design_area

write_db rugao_demod.odb

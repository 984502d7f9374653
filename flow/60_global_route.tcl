# Rugao-DEMOD global routing and the repair on its parasitics

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count

read_db ../hold/rugao_demod.odb
# The slow corner only; hold was repaired at the fast corner in a session of
# its own, and is judged again on the routed database.
set timing_corners {slow}
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(PROJECT_DIR)/flow/constraints/rugao_demod_flow.sdc
set block [ord::get_db_block]


# Set wire parasitics, layers and cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
set_dont_use $dont_use_cells

# Route globally
pin_access
global_route -congestion_report_file congestion.rpt -verbose
puts "route: [count_markers congestion.rpt] congested gcells after global route (congestion.rpt)"

# Repair on global route parasitics
# Setup reads worse here than after the tree; new and resized cells are
# legalized and their nets routed again.
# Routed wires on a net of many pins lose more slew than global route
# parasitics show, so the repair keeps a margin and a fanout limit. Hold at
# SS is repaired here too: the repair after the tree sees FF only.
estimate_parasitics -global_routing
set_max_fanout $route_max_fanout [current_design]
repair_design -slew_margin $route_slew_margin
# A second slew pass: the fanout repair above inserts BUFx2 cells that the
# same pass does not size again. In R14 one of them drove 32 scan-enable
# pins and 46 fF, and sign-off found 44 pins over the SS slew limit after
# routing. The second pass sees those buffers as drivers and resizes or
# splits them; it runs before the setup and hold repairs, which do not add fanout
# of that kind, so that hold buffers are not moved behind new ones.
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_max_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_pairs route timing_global.rpt

# Repair antennas
# The ASAP7 technology LEF carries no antenna rules, so this normally finds
# nothing; it stays so that a rule set with them is honoured.
if {[check_antennas -report_file antennas_global.rpt] > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
}

report_checks -path_delay max -group_path_count 3 > paths_global.rpt
report_checks -path_delay min -group_path_count 3 > hold_paths_global.rpt
report_design_area
write_db rugao_demod.odb

# Rugao-DEMOD detailed routing, fill and supply connection

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count

read_db ../grt/rugao_demod.odb
set timing_corners {slow fast}
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Route in detail
# The guides of the global route are kept in the database.
# The layers are those of set_routing_layers above.
detailed_route -output_drc route_drc.rpt -drc_report_iter_step 5 -verbose 1
set markers [count_markers route_drc.rpt]
# Markers left here are judged again at sign-off, so the stage goes on to
# the final database and GDS, where the routing check reads them.
puts "route: $markers router markers left (route_drc.rpt)"
set antennas [check_antennas -report_file antennas.rpt]
puts "route: $antennas antenna violations"

# Fill the rows and connect the supplies
filler_placement $fill_masters
check_placement -verbose
global_connect

write_db rugao_demod.odb
write_def rugao_demod.def
report_design_area

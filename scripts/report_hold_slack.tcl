# Hold slack of every register input at FF

# Time the database as the hold stage does: FF alone, the repair view of the
# constraints, and either the placement estimate or an extracted SPEF
# (HOLD_SPEF). Writes one line a pin with its slack in ps, so that two
# databases of one netlist can be compared pin by pin.
source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count

read_db $::env(HOLD_DB)
set timing_corners {fast}
source $::env(PROJECT_DIR)/flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(PROJECT_DIR)/flow/constraints/rugao_demod_flow.sdc

# Read the parasitics
if {[info exists ::env(HOLD_SPEF)]} {
  puts "hold slack: reading $::env(HOLD_SPEF)"
  read_spef $::env(HOLD_SPEF)
} else {
  puts "hold slack: placement estimate"
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
}
report_worst_slack -min

# Write the slack of each register data and scan input
set out [open $::env(HOLD_OUT) w]
set count 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} continue
  set name [get_full_name $pin]
  set kind [expr {[string match */SI $name] ? "scan" : "data"}]
  puts $out [format "%s %s %.2f" $kind $name $slack]
  incr count
}
close $out
if {$count == 0} {
  error "hold slack: no register input is timed"
}
puts "hold slack: $count pins written to $::env(HOLD_OUT)"

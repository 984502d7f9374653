# Rugao-DEMOD timing ECO on the routed database
#
# One round of repair on extracted parasitics, one corner a session:
# ECO_KIND=hold loads the fast corner and repairs hold, ECO_KIND=setup loads
# the slow corner and repairs setup. Only new and resized cells move; the
# wires of every net whose pins changed or moved are routed again.

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count

# Hold margin of this round, in ps, below the 10 ps of the hold stage
set eco_hold_margin 5

set kind $::env(ECO_KIND)
if {$kind ni {hold setup}} {
  error "eco: ECO_KIND is $kind, expected hold or setup"
}
read_db $::env(ECO_DB_IN)
set timing_corners [dict get {hold fast setup slow} $kind]
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(PROJECT_DIR)/flow/constraints/rugao_demod_flow.sdc
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_pairs eco_$kind timing_before_$kind.rpt

# Stop here when nothing fails at this corner
# The setup round also mends slew, capacitance and fanout: on the first
# routed database the scan enable's last buffers and one data net were over
# the slew limit at SS on extracted parasitics (R11).
set worst [sta::time_sta_ui [sta::worst_slack_cmd [dict get {hold min setup max} $kind]]]
puts [format "eco: worst %s slack %.1f ps before the round" $kind $worst]
set electrical 0
if {$kind eq "setup"} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts "eco: $electrical slew, capacitance and fanout violations before the round"
}
if {$worst >= 0 && $electrical == 0} {
  puts "eco: no $kind miss, the database passes unchanged"
  write_db $::env(ECO_DB_OUT)
  exit
}

# Note every instance before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {$kind eq "hold"} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_max_buffer_percent
} else {
  repair_design
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -skip_buffer_removal
}

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] new or resized instances"

# Route again every net whose pins changed or moved
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
  if {!$moved} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"
# Existing routes fill some gcells, so the few nets left may pass through
# congested ones; the detailed router finds room for them.
global_route -end_incremental -allow_congestion -congestion_report_file congestion_eco_$kind.rpt
detailed_route -output_drc route_drc_$kind.rpt -verbose 1
puts "eco: [count_markers route_drc_$kind.rpt] router markers left (route_drc_$kind.rpt)"

filler_placement $fill_masters
check_placement -verbose
global_connect

# Judge the round on fresh extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_pairs eco_$kind timing_after_$kind.rpt
report_design_area

write_db $::env(ECO_DB_OUT)

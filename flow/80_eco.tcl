# Rugao-DEMOD timing ECO on the routed database
#
# One round of repair on extracted parasitics, one corner a session:
# ECO_KIND=hold loads the fast corner and repairs hold, ECO_KIND=setup loads
# the slow corner and repairs setup. Only new and resized cells move; the
# wires of every net whose pins changed or moved are routed again.

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count

# Hold margin of this round, in ps, and the clock-pin slew at TT, in ps,
# above which a leaf is split
set eco_hold_margin 5
set eco_clock_slew 55.0

set kind $::env(ECO_KIND)
if {$kind ni {clock hold setup}} {
  error "eco: ECO_KIND is $kind, expected clock, hold or setup"
}
read_db $::env(ECO_DB_IN)

# Read the corner of this round
# Clock-pin slew is judged at TT, which the repair stages never load, so the
# clock round reads the typical Liberty views itself.
if {$kind eq "clock"} {
  set timing_corners {typical}
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128}
  suppress_message STA 1212
  define_corners typical
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner typical [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner typical $platform_dir/lib/NLDM/$macro.lib
  }
} else {
  set timing_corners [dict get {hold fast setup slow} $kind]
  source $::env(PROJECT_DIR)/flow/corners.tcl
}
source $::env(PROJECT_DIR)/flow/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(PROJECT_DIR)/flow/constraints/rugao_demod_flow.sdc
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
set_dont_use $dont_use_cells

# Extract the routed wires
# The timer reads extracted wires only through a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef before_$kind.spef
read_spef -corner $timing_corners before_$kind.spef
report_clock_pairs eco_$kind timing_before_$kind.rpt

# Stop here when nothing fails at this corner
# The setup round also mends slew, capacitance and fanout: on the first
# routed database the scan enable's last buffers and one data net were over
# the slew limit at SS on extracted parasitics (R11).
# Find the clock pins over the slew limit at TT
# The routed wire of a leaf that spreads its sinks over tens of um, not its
# driver, gave up to 68.8 ps at TT on the first routed database (R12).
set clock_pins_over {}
if {$kind eq "clock"} {
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $eco_clock_slew} {
      lappend clock_pins_over [get_full_name $pin]
    }
  }
  puts "eco: [llength $clock_pins_over] clock pins over $eco_clock_slew ps at TT before the round"
  set worst 0
} else {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd [dict get {hold min setup max} $kind]]]
  puts [format "eco: worst %s slack %.1f ps before the round" $kind $worst]
}
set electrical 0
if {$kind eq "setup"} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts "eco: $electrical slew, capacitance and fanout violations before the round"
}
if {$worst >= 0 && $electrical == 0 && [llength $clock_pins_over] == 0} {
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
if {$kind eq "clock"} {
  # Split each leaf with a slow sink in two
  # A copy of the leaf buffer, on the same input net, takes the half of the
  # sinks on the far side of the leaf's longer axis; each buffer moves to the
  # middle of its own sinks.
  set dbu [$block getDefUnits]
  set leaves {}
  foreach pin_name $clock_pins_over {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
    dict set leaves [$net getName] $net
  }
  dict for {name net} $leaves {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    set points [lmap iterm $sinks {lrange [$iterm getAvgXY] 1 2}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
    set half [expr {[llength $sinks] / 2}]
    set near [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $sinks $index}]
    set far [lmap index [lrange $order $half end] {lindex $sinks $index}]
    set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split]
    set copy_net [odb::dbNet_create $block ${name}_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {inst group} [list $buffer $near $copy $far] {
      set x [expr {round([tcl::mathop::+ {*}[lmap iterm $group {lindex [$iterm getAvgXY] 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap iterm $group {lindex [$iterm getAvgXY] 2}]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts "eco: leaf $name split, [llength $near] and [llength $far] sinks"
  }
  estimate_parasitics -placement
} elseif {$kind eq "hold"} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_max_buffer_percent
} else {
  repair_design
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -skip_buffer_removal
}

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
puts "eco: [llength $changed] new, resized or moved instances"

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
write_spef after_$kind.spef
read_spef -corner $timing_corners after_$kind.spef
report_clock_pairs eco_$kind timing_after_$kind.rpt
if {$kind eq "clock"} {
  set over 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $eco_clock_slew} {
      incr over
    }
  }
  puts "eco: $over clock pins over $eco_clock_slew ps at TT after the round"
}
report_design_area

write_db $::env(ECO_DB_OUT)

# Rugao-DEMOD timing ECO on the routed database

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count

set round_name $::env(ECO_ROUND)
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file delete -force $::env(ECO_SPEF_OUT)

# Extract the routed database in a session of its own
# extract_parasitics reorders the wires of every net in the database and drops
# the router's patches. The ECO sessions of R12 and R13 extracted before they
# routed, and the detailed router then left 18,505 nets that no round had
# touched with unvisited pins. So no session routes after it has extracted,
# and a round writes its database before it extracts the result.
define_process_corner -ext_model_index 0 X
if {$round_name eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_SPEF_OUT)
  exit
}

lassign [split $round_name :] corner mode
if {$corner ni {slow typical fast} || $mode ni {func shift}} {
  error "eco: round $round_name, expected extract or a corner (slow, typical, fast) and a mode (func, shift)"
}
set round ${corner}_$mode
set db_out $::env(ECO_DB_OUT)
file delete -force $db_out

# Read the corner of this round
# The clock arc of ASAP7's ICG holds only when ENA + !ENA * SE, and OpenSTA
# passes no edge through a gate whose SE is held at 1. In shift mode
# test_mode holds it there, so R17's shift rounds left every register on
# clk_half and clk_qtr untimed, and sign-off, which reads the arc without the
# condition, found hold at -3.7 ps on csr inputs captured on clk_half. Each
# round reads run-time copies of the SEQ views without it, as sign-off does.
proc read_ungated {corner lib} {
  set file [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $file
  }
  set text [read $file]
  close $file
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$count == 0} {
    error "eco: no gated clock arc found in $lib"
  }
  set copy [file rootname [file tail [string map {.gz {}} $lib]]]_ungated.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  puts "eco: $copy without the clock gate's arc condition ($count arcs)"
  read_liberty -corner $corner $copy
}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128}
# A macro clock pin that arrives later than every register clock pin of its
# clock by more than this, in ps at TT, is hung one level nearer the root of
# the tree. The tree stage hangs each macro clock pin through a buffer of its
# own from the nearest register leaf; on R17's routed database the two LLR
# regfiles' read clocks came 45 ps after clk_half's latest register at SS and
# set the clock's skew at 80.8 ps against the specification's 80. It is set
# here, not with the other stages' settings, which the tree stage reads.
set eco_macro_clock_lead 20.0
set process [dict get {slow SS typical TT fast FF} $corner]
suppress_message STA 1212
define_corners $corner
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # Take the oldest release where the kit ships two (SIMPLE RVT FF), as the platform does
    set lib [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
    if {$group eq "SEQ"} {
      read_ungated $corner $lib
    } else {
      read_liberty -corner $corner $lib
    }
  }
}
foreach macro $macro_masters {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}
source $::env(PROJECT_DIR)/flow/reports.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
set_dont_use $dont_use_cells

read_spef -corner $corner $::env(ECO_SPEF_IN)

# Read the constraints of this mode as sign-off reads them
# Sign-off holds scan_en and test_mode at 0 in func, and at 1 in shift, where
# scan_clk runs through the clock mux and the open divider gates. The repair
# stages' view with the mode unset leaves scan_en free under multicycle paths
# and clocks the shift paths by clk_core, so it would repair paths that
# sign-off never times and miss the scan clock's own latency. The SDC follows
# the parasitics, since its port budgets refer to the extracted tree.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_clock_pairs eco_$round timing_before_$round.rpt

# Judge the round
# Every round repairs what its corner and mode miss: setup, hold below the
# corner's margin, slew and capacitance, and at TT the clock-pin slew.
set hold_margin [dict get $eco_hold_margin $corner]
proc count_misses {} {
  global corner round hold_margin eco_setup_margin eco_clock_slew clock_pins_over macro_masters late_macro_pins
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set clock_pins_over {}
  if {$corner eq "typical"} {
    foreach pin [sta::all_registers -clock_pins] {
      if {[get_name [[$pin instance] cell]] in $macro_masters} continue
      if {[get_property $pin slew_max] > $eco_clock_slew} {
        lappend clock_pins_over [sta::sta_to_db_pin $pin]
      }
    }
  }
  puts [format "eco: %s worst setup %.1f ps, worst hold %.1f ps (margin %s), %d slew and %d capacitance violations, %d clock pins over %s ps" \
    $round $setup $hold $hold_margin $slew $capacitance [llength $clock_pins_over] $eco_clock_slew]
  set late_macro_pins [late_macro_clock_pins]
  return [dict create setup [expr {$setup < $eco_setup_margin}] hold [expr {$hold < $hold_margin}] \
    electrical [expr {$slew + $capacitance > 0}] clock [expr {[llength $clock_pins_over] > 0}] \
    macro_clock [expr {[llength $late_macro_pins] > 0}]]
}

# Find the macro clock pins that arrive late
# At TT, each macro clock pin's late rising arrival is compared with the latest
# register clock pin of the same clock (clock gates are part of the tree). A pin
# later by more than eco_macro_clock_lead is returned with the driver of its
# own buffer's input, when that buffer serves the pin alone.
proc clock_arrivals {pin} {
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
    if {![dict exists $arrivals $clock] || $time > [dict get $arrivals $clock]} {
      dict set arrivals $clock $time
    }
  }
  $paths finish
  return $arrivals
}
proc late_macro_clock_pins {} {
  global corner macro_masters eco_macro_clock_lead
  if {$corner ne "typical"} {
    return {}
  }
  set latest {}
  set macro_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [get_name [[$pin instance] cell]]
    if {[string match ICG* $master]} continue
    if {$master in $macro_masters} {
      lappend macro_pins $pin
      continue
    }
    dict for {clock time} [clock_arrivals $pin] {
      if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
        dict set latest $clock $time
      }
    }
  }
  set late {}
  foreach pin $macro_pins {
    dict for {clock time} [clock_arrivals $pin] {
      if {![dict exists $latest $clock]} continue
      set lead [expr {$time - [dict get $latest $clock]}]
      if {$lead <= $eco_macro_clock_lead} continue
      set iterm [sta::sta_to_db_pin $pin]
      set buffer ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [$other getInst]
        }
      }
      if {$buffer eq "" || [llength [[$iterm getNet] getITerms]] != 2 || ![[$buffer getMaster] isCore]} {
        puts [format "eco: macro clock pin %s %.1f ps after %s's latest register, but has no buffer of its own" \
          [sta::get_full_name $pin] $lead $clock]
        continue
      }
      puts [format "eco: macro clock pin %s %.1f ps after %s's latest register at %.1f ps" \
        [sta::get_full_name $pin] $lead $clock [dict get $latest $clock]]
      lappend late $buffer
    }
  }
  return [lsort -unique $late]
}
set misses [count_misses]

# Pass the database on unchanged when nothing misses
# The copy keeps it bit for bit, so later stages see the same content.
if {[lsort -unique [dict values $misses]] eq "0"} {
  puts "eco: $round has nothing to repair, database copied unchanged"
  file copy $::env(ECO_SPEF_IN) $::env(ECO_SPEF_OUT)
  file copy $::env(ECO_DB_IN) $db_out
  exit
}

# Note every instance and the terminals of every net
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $terms]
}
set terms_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set terms_before [$net getName] [net_terms $net]
  }
}

# Count the cells without the fillers, which the round places again at its end
remove_fillers
set instances_before [llength [$block getInsts]]

global_route -start_incremental
if {[dict get $misses electrical]} {
  repair_design
}
if {[dict get $misses setup]} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
}
if {[dict get $misses hold]} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
}

# Split each clock leaf with a slow sink in two
# A copy of the leaf buffer, on the same input net, takes the half of the
# sinks on the far side of the leaf's longer axis; each buffer moves to the
# middle of its own sinks. The routed leaf wire, not its driver, gave up to
# 68.8 ps at TT on the first routed database (R12).
if {[dict get $misses clock]} {
  set leaves {}
  foreach iterm $clock_pins_over {
    set net [$iterm getNet]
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
}

# Hang each late macro clock pin one level nearer the root
# The pin's own buffer leaves its register leaf and takes the leaf buffer's
# input net, one tree level up; it keeps its place beside the macro. Both nets
# are routed again below, since their terminals changed.
if {[dict get $misses macro_clock]} {
  foreach buffer $late_macro_pins {
    set input [$buffer findITerm A]
    set leaf_net [$input getNet]
    set leaf_buffer ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL" || [[$leaf_buffer findITerm A] getNet] eq "NULL"} {
      error "eco: [$buffer getName] hangs on [$leaf_net getName], whose driver is no buffer"
    }
    set upper_net [[$leaf_buffer findITerm A] getNet]
    $input disconnect
    $input connect $upper_net
    puts "eco: [$buffer getName] moved from [$leaf_net getName] to [$upper_net getName]"
  }
}

# Legalize only the new and changed cells
# Each keeps a free site on either side, so that it leaves the access points
# of a routed neighbour's pins alone.
proc changed {inst} {
  global masters_before
  set name [$inst getName]
  return [expr {![dict exists $masters_before $name]
    || [dict get $masters_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
}
foreach inst [$block getInsts] {
  if {![changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  } elseif {[changed $inst]} {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
set changed_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  } elseif {[changed $inst]} {
    lappend changed_insts $inst
  }
}
puts "eco: $round added [expr {[llength [$block getInsts]] - $instances_before}] instances, [llength $changed_insts] new, resized or moved"

# Find the nets to route again
# A net is routed again when its terminals changed or one of its cells moved
# or changed size. Every other net keeps its wires and the guides they were
# routed from.
set nets {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $nets $name]
      && (![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net])} {
    dict set nets $name $net
  }
}

# Route only the changed nets
# Routing the nets of every cell within 1 um of a changed one as well, which
# R17's FF func round needed at the pilot capture flops, left R20's FF shift
# round with 510 markers and R23's first FF func round (129 hold buffers,
# 4,657 neighbour nets) with 169: the incremental global route counts no
# demand of the nets that keep their wires, so their guides cross full gcells.
# A pin that loses its access point, and a marker that the router leaves, are
# handled below, net by net.
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $round routes [dict size $nets] nets again"
# The incremental global route counts no demand of the routed nets, so a
# crowded gcell is left to the detailed router.
global_route -end_incremental -allow_congestion -congestion_report_file congestion_eco_$round.rpt

# Route in detail
# On a routed block the router can stop with DRT-1231 (a pin without access
# point) on a net that the round did not touch, and it can end with markers
# between a changed net and a routed neighbour that it does not rip up (R20's
# probe: a hold buffer's net against a port net at the die's edge, three
# shorts unchanged through 60 iterations). The wires of each such net are
# destroyed and the route is run again, at most three times; a marker on a
# supply net names only its signal nets.
proc failed_pin_nets {log_name} {
  global block
  set nets {}
  set log [open $log_name]
  foreach line [split [read $log] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  close $log
  return $nets
}
proc marker_nets {report_name} {
  global block
  set nets {}
  set report [open $report_name]
  foreach line [split [read $report] \n] {
    if {![string match "*srcs:*" $line]} continue
    # Names keep their escapes (u_fft/g_stage\[3\]...), so they are not read as a list
    foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: marker names net $name, which the database does not hold"
      }
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets $name $net
      }
    }
  }
  close $report
  return $nets
}
set attempt 1
while {1} {
  utl::teeFileBegin drt_${round}_$attempt.log
  set failed [catch {detailed_route -output_drc route_drc_$round.rpt -verbose 1} message]
  utl::teeFileEnd
  if {$failed} {
    set blocked [failed_pin_nets drt_${round}_$attempt.log]
    set reason "stopped on pins without access point"
    if {[dict size $blocked] == 0} {
      error "eco: $round detailed route failed: $message"
    }
  } else {
    set markers [count_markers route_drc_$round.rpt]
    puts "eco: $round attempt $attempt, $markers router markers left (route_drc_$round.rpt)"
    if {$markers == 0} break
    set blocked [marker_nets route_drc_$round.rpt]
    set reason "left $markers markers"
    if {[dict size $blocked] == 0} {
      error "eco: $round left $markers router markers on no signal net"
    }
  }
  if {$attempt == 4} {
    error "eco: $round detailed route $reason after $attempt attempts"
  }
  dict for {name net} $blocked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $round detailed route $reason, [dict size $blocked] nets routed again: [dict keys $blocked]"
  incr attempt
}
set antennas [check_antennas -report_file antennas_$round.rpt]
puts "eco: $round $antennas antenna violations"

filler_placement $fill_masters
check_placement -verbose
global_connect
write_db $db_out

# Judge the round on fresh extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF_OUT)
read_spef -corner $corner $::env(ECO_SPEF_OUT)
report_clock_pairs eco_$round timing_after_$round.rpt
count_misses
report_design_area

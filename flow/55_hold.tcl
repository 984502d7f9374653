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

# Stitch the chains again along the clock leaves
# Placement stitched the chains before the tree existed, so neighbours on a
# chain often hang on different leaves, and their skew became a hold miss on
# the scan input. Each leaf's flops now follow one another, walked in a
# serpentine inside the leaf, and the leaves follow a serpentine through
# bands of the core. A synchronizer's two stages still go as one unit.
set sync_second {}
set sync_first {}
set pairs [open ../scan/sync_stages.txt]
while {[gets $pairs line] >= 0} {
  lassign $line first second
  dict set sync_second $first $second
  dict set sync_first $second $first
}
close $pairs

set dbu [$block getDefUnits]
set leaf_units {}
set leaf_points {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $sync_first $name]} continue
  set members [list $inst]
  if {[dict exists $sync_second $name]} {
    lappend members [$block findInst [dict get $sync_second $name]]
  }
  set leaf [[[$inst findITerm CLK] getNet] getName]
  lassign [$inst getLocation] x y
  dict lappend leaf_units $leaf [list $x $y $members]
  dict lappend leaf_points $leaf [list $x $y]
}

set leaf_band [expr {$scan_leaf_band * $dbu}]
set flop_band [expr {$scan_flop_band * $dbu}]
set leaves {}
dict for {leaf points} $leaf_points {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set band [expr {int($y / $leaf_band)}]
  lappend leaves [list $band [expr {$band % 2 ? -$x : $x}] $leaf]
}
set leaves [lsort -integer -index 0 [lsort -real -index 1 $leaves]]
set flops {}
foreach entry $leaves {
  set units {}
  foreach unit [dict get $leaf_units [lindex $entry 2]] {
    lassign $unit x y members
    set band [expr {int($y / $flop_band)}]
    lappend units [list $band [expr {$band % 2 ? -$x : $x}] $members]
  }
  foreach unit [lsort -integer -index 0 [lsort -real -index 1 $units]] {
    lappend flops {*}[lindex $unit 2]
  }
}

set flop_count [llength $flops]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
set chain_file [open scan_chains.txt w]
set position 0
set leaf_changes 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set end [expr {min($position + $chain_length, $flop_count)}]
  if {$end < $flop_count && [dict exists $sync_second [[lindex $flops [expr {$end - 1}]] getName]]} {
    incr end
  }
  set previous_net [$scan_in getNet]
  set previous_leaf ""
  for {set index $position} {$index < $end} {incr index} {
    set flop [lindex $flops $index]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
  }
  # Rename the port's old net, which keeps the old last flop's functional loads.
  # Under the port's name the netlist writer would join it to the port.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {[$old_net getName] eq [$scan_out getName]} {
    $old_net rename "[$scan_out getName]_unchained"
  }
  $scan_out connect $previous_net
  puts $chain_file "chain $chain [expr {$end - $position}]"
  for {set index $position} {$index < $end} {incr index} {
    puts $chain_file "  [[lindex $flops $index] getName]"
  }
  set position $end
}
close $chain_file
if {$position != $flop_count} {
  error "hold: [expr {$flop_count - $position}] flops are left out of the chains"
}
puts "hold: $flop_count flops on [dict size $leaf_units] leaves stitched again, $leaf_changes leaf changes along the chains"

# Remove the buffers that the old chains leave without a load
# Placement's repair buffered some chain links and scan ports; each such buffer
# now drives nothing, and removing it can leave another one without a load.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUFx|INVx|HB)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "hold: $removed buffers and inverters without a load removed"

# Buffer the ports
# Stitching after placement joins each chain's first scan input and last
# output to the ports directly. Sign-off wants a buffer at each port that
# switches; R12 found eight scan ports without one, and scan_in[9], on a
# flop's scan input directly, missed hold at SS. R13 buffered the scan ports
# only and left smp_tuser and smp_tvalid on an AND gate, so every port but
# the clock gets a buffer unless it already meets a single one. The port
# keeps its net; the flop and any logic move to a new net behind the buffer,
# which is placed at the port and legalized with the hold buffers.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set buffered {}
set unloaded {}
foreach bterm [$block getBTerms] {
  set port_name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || $port_name in $clock_ports} continue
  set iterms [$net getITerms]
  # A port that nothing reads or drives (an input the design ignores) needs
  # no buffer; R14 gave 20 such inputs a buffer that drove nothing.
  if {[llength $iterms] == 0} {
    lappend unloaded $port_name
    continue
  }
  if {[llength $iterms] == 1 && [string match {BUF*} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set stem [regsub -all {[^A-Za-z0-9]+} $port_name _]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$stem]
  set inner_net [odb::dbNet_create $block port_buffer_${stem}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffered $port_name
}
puts "hold: [llength $buffered] ports buffered: $buffered"
puts "hold: [llength $unloaded] ports without loads left unbuffered: $unloaded"

# Give each tie load a tie cell of its own
# One low tie drove 41 pins, 36 of them SRAM data inputs, with 202 fF, and
# its flop input read 621 ps of slew at SS (R12).
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
estimate_parasitics -placement

# Report the tree at the fast corner
report_clock_tree hold fast clock_tree_fast.rpt

# Repair hold
# Delay cells are left to the repair's own choice among the allowed buffers.
# Setup at the slow corner is judged again in the next stage, which repairs
# it on global route parasitics.
# The macros' clock pins get more hold uncertainty than the clock's own,
# which it replaces there, so that their inputs are repaired with more margin.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name in {clk rclk wclk}} {
      lappend macro_clock_pins [get_pins [$inst getName]/$pin_name]
    }
  }
}
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
puts "hold: hold uncertainty of $macro_hold_uncertainty ps at [llength $macro_clock_pins] macro clock pins"
report_worst_slack -min
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_max_buffer_percent
report_worst_slack -min
unset_clock_uncertainty -hold $macro_clock_pins
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_pairs hold timing.rpt
report_checks -path_delay min -group_path_count 3 > hold_paths.rpt
report_worst_slack -min
report_tns -min
report_design_area

write_db rugao_demod.odb

# Rugao-DEMOD placement

source $::env(PROJECT_DIR)/flow/settings.tcl
set_thread_count $thread_count
source $::env(PROJECT_DIR)/flow/tech.tcl

read_db ../scan/rugao_demod.odb
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set wire parasitics, layers and cells
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Check the constraints
# check_setup also lists endpoints that only a set_max_delay from an
# unclocked port reaches (the reset synchronizers), so each listed endpoint
# is asked for a timed path before the run fails on it.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > constraints.rpt
set report [open constraints.rpt]
set findings [split [string trim [read $report]] \n]
close $report
set sections {}
set section ""
foreach line $findings {
  if {[string match " *" $line]} {
    dict lappend sections $section [string trim $line]
  } else {
    set section $line
    dict set sections $section {}
  }
}
set open_sections 0
dict for {section names} $sections {
  set open [expr {[llength $names] == 0 || ![string match "*unconstrained endpoint*" $section]}]
  foreach name $names {
    set pin [sta::find_pin $name]
    set timed 0
    if {$pin ne "NULL" && $pin ne ""} {
      report_checks -to $pin -format end > endpoint.rpt
      set endpoint [open endpoint.rpt]
      set timed [regexp {\((MET|VIOLATED)\)} [read $endpoint]]
      close $endpoint
    }
    if {$timed} {
      puts "place: $name is timed by a set_max_delay only"
    } else {
      set open 1
    }
  }
  incr open_sections $open
}
file delete -force endpoint.rpt
if {$open_sections > 0} {
  puts [join $findings \n]
  error "place: the constraints leave endpoints or clocks open (constraints.rpt)"
}

# Place globally without pins, then pins, then with them
global_placement -skip_io -density $place_density
source $::env(PROJECT_DIR)/flow/pins.tcl
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v
# Timing-driven placement is left off: its virtual rebuffering ran past 65 minutes
# at 160,000 cells, while routability-driven placement followed by repair_design
# and repair_timing reached -36 ps on clk_core in 39 minutes.
global_placement -routability_driven -density $place_density

# Stitch the scan chains by location
# Flops are walked in a serpentine through horizontal bands and cut into
# equal chains. A synchronizer's two stages go as one unit, first stage
# first, so no chain ends on a first stage and it feeds only its second.
set sync_second {}
set sync_first {}
set pairs [open ../scan/sync_stages.txt]
while {[gets $pairs line] >= 0} {
  lassign $line first second
  dict set sync_second $first $second
  dict set sync_first $second $first
}
close $pairs

set band_height [expr {10.0 * $dbu}]
set units {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $sync_first $name]} continue
  set members [list $inst]
  if {[dict exists $sync_second $name]} {
    lappend members [$block findInst [dict get $sync_second $name]]
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / $band_height)}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend units [list $band $key $members]
}
set units [lsort -integer -index 0 [lsort -real -index 1 $units]]
set flops {}
foreach unit $units {
  lappend flops {*}[lindex $unit 2]
}

set flop_count [llength $flops]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
set chain_file [open scan_chains.txt w]
set position 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "place: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $input_net
  }

  # Keep a first stage and its second stage in one chain
  set end [expr {min($position + $chain_length, $flop_count)}]
  if {$end < $flop_count && [dict exists $sync_second [[lindex $flops [expr {$end - 1}]] getName]]} {
    incr end
  }
  set previous_net $input_net
  for {set index $position} {$index < $end} {incr index} {
    set flop [lindex $flops $index]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
  }

  # Take the scan output off its tie cell
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts $chain_file "chain $chain [expr {$end - $position}]"
  for {set index $position} {$index < $end} {incr index} {
    puts $chain_file "  [[lindex $flops $index] getName]"
  }
  puts "place: chain $chain has [expr {$end - $position}] flops"
  set position $end
}
close $chain_file
if {$position != $flop_count} {
  error "place: [expr {$flop_count - $position}] flops are left out of the chains"
}

# Stop after global placement in CI
# CI judges constraints, pins, macros, chains and taps, which repair does not
# change, so it legalizes the global placement and skips the repair.
if {[info exists ::env(PLACE_GLOBAL_ONLY)]} {
  detailed_placement
  check_placement -verbose
  report_design_area
  write_db rugao_demod.odb
  puts "place: global placement legalized, repair skipped"
  exit
}

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Report timing per clock at the slow corner
estimate_parasitics -placement
set timing [open timing.rpt w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set worst ""
  set total 0.0
  set failing 0
  report_checks -path_group $clock_name -format end -group_path_count 1000000 -unique_paths_to_endpoint > endpoints.rpt
  set endpoints [open endpoints.rpt]
  set lines [split [read $endpoints] \n]
  close $endpoints
  foreach line $lines {
    if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  if {$worst eq ""} {
    error "place: no timed endpoint on $clock_name"
  }
  set summary [format "%-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock_name $worst $total $failing]
  puts "place: $summary"
  puts $timing $summary
}
close $timing
file delete endpoints.rpt
report_checks -path_delay max -group_path_count 3 > paths.rpt

# Estimate the static drop
# Every SRAM draws its Liberty power plus the fixed SRAM allowance, and the
# grid is fed from its M9 straps. M8 and M9 need a resistance for this.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $sram_power_mw $master_name]} continue
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + 1e-3 * [dict get $sram_power_mw $master_name]}]
}
report_power > power.rpt
foreach {net supply} {VDD 0.63 VSS 0.63} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $net.voltage.csv
  set worst 0.0
  set csv [open $net.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $csv
  lappend ir_lines [format "ir %s worst drop %.1f mV, %.2f%% of %.2f V" $net [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] $supply]
}

# Report cells, threshold voltages and utilization
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open summary.rpt w]
foreach line [list \
  [format "cells %d (no taps, no macros)" $cells] \
  [format "slvt %.1f%% of cells" [expr {100.0 * $slvt / $cells}]] \
  [format "utilization %.1f%% (cells, taps and macros over %.1f um2 of core)" [expr {100.0 * $used / $core_area}] $core_area] \
  [format "scan %d flops in %d chains" $flop_count $scan_chains] \
  {*}$ir_lines] {
  puts "place: $line"
  puts $summary $line
}
close $summary
report_design_area

write_db rugao_demod.odb
write_def rugao_demod.def

# Hold the SLVT cap
if {$slvt > 0.35 * $cells} {
  error "place: SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of cells, over the 35% cap"
}

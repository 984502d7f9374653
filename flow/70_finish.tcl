# Rugao-DEMOD final database and views

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count

read_db ../eco/rugao_demod.odb
# The slow corner only; the views stage times each corner in a session of
# its own and gives the fast corner's hold.
set timing_corners {slow}
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/reports.tcl
set block [ord::get_db_block]
file mkdir views

# Write the database and the DEF
# Both are written before extraction, which drops the router's patches.
global_connect
write_db rugao_demod.odb
write_def rugao_demod.def

# Write the netlist without taps and fill
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only views/rugao_demod.v

# Write the abstract
write_abstract_lef -bloat_occupied_layers views/rugao_demod.lef
# Mark the abstract as generated, in the build as in its committed copy, since
# sign-off compares the two as text
set lef_file [open views/rugao_demod.lef]
set lef_text [read $lef_file]
close $lef_file
set lef_file [open views/rugao_demod.lef w]
puts -nonewline $lef_file "# Generated from the final database by flow/70_finish.tcl ('make views', copied by 'make release-views'); do not edit\n$lef_text"
close $lef_file

# Extract with the platform's rules
# ASAP7 has one set of rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef views/rugao_demod.spef
foreach corner $timing_corners {
  read_spef -corner $corner views/rugao_demod.spef
}

# Read the func constraints as sign-off reads them
# The mode holds scan_en and test_mode at 0. Without it the SDC leaves scan_en
# free for repair and times its paths in one core period (-571.3 ps at SS on
# R15), which sign-off never does. The SDC follows the parasitics because the
# port budgets refer to the mean clock arrival of the extracted tree.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp views/rugao_demod_func.sdc

# Report the tree and timing on extracted parasitics
# The fast corner's tree and hold are reported by the timing model sessions,
# which load one corner each.
report_clock_tree final slow clock_tree.rpt
report_clock_pairs final timing.rpt
report_checks -path_delay max -group_path_count 3 > paths.rpt
report_checks -path_delay min -group_path_count 3 > hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > electrical.rpt
report_design_area

# Estimate the static drop
# Every SRAM draws its Liberty power plus the fixed SRAM allowance, and the
# grid is fed from its M9 straps. The platform gives M8 and M9 no
# resistance, so they get the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $sram_power_mw $master_name]} continue
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + 1e-3 * [dict get $sram_power_mw $master_name]}]
}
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
  puts [format "final: ir %s worst drop %.1f mV, %.2f%% of %.2f V" $net [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] $supply]
}

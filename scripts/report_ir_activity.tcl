# Static drop against switching activity

source $::env(PROJECT_DIR)/flow/settings.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
read_db $::env(IR_DB)
set block [ord::get_db_block]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the typical corner, as the sign-off power and drop checks do
suppress_message STA 1212
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]] 0]
  }
}
foreach macro [dict keys $sram_power_mw] {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
read_spef $::env(IR_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Find the drop at each activity
# Every data net toggles the given fraction of cycles of its clock, and the
# clocks run at their rate; "default" leaves OpenSTA's own activity, as the
# final stage does: inputs toggle in 10% of cycles and the activity is
# propagated through the logic, where arithmetic raises it. Each SRAM draws
# its Liberty power plus the specification's allowance.
set supply 0.7
set out [open ir_activity.txt w]
foreach activity [split $::env(IR_ACTIVITIES) ,] {
  if {$activity ne "default"} {
    set_power_activity -global -activity $activity -duty 0.5
  }
  set total [lindex [sta::design_power [sta::cmd_scene]] 3]
  set macros 0.0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $sram_power_mw $master_name]} continue
    set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set power [expr {$liberty + 1e-3 * [dict get $sram_power_mw $master_name]}]
    set macros [expr {$macros + 1e-3 * [dict get $sram_power_mw $master_name]}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
  set line [format "activity %s power %.1f mW" $activity [expr {1e3 * ($total + $macros)}]]
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file ${net}_$activity.csv
    set worst 0.0
    set csv [open ${net}_$activity.csv]
    gets $csv
    while {[gets $csv row] >= 0} {
      set volts [lindex [split $row ,] end]
      set worst [expr {max($worst, $net eq "VDD" ? $supply - $volts : $volts)}]
    }
    close $csv
    append line [format " %s %.2f%%" $net [expr {100.0 * $worst / $supply}]]
  }
  puts "ir_activity: $line"
  puts $out $line
}
close $out

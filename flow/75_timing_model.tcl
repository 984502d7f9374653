# Rugao-DEMOD timing model of one corner

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count

# Load one corner only
# With both corners in one session the fast model took the slow corner's
# clock-to-output, which hides hold misses at the top level. The repair
# stages never load TT, so its views are read here as the ECO's clock round
# reads them.
set corner $::env(TIMING_CORNER)
read_db rugao_demod.odb
set timing_corners [list $corner]
if {$corner eq "typical"} {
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
  source $::env(PROJECT_DIR)/flow/corners.tcl
}
read_spef views/rugao_demod.spef

# Read the func constraints without input drive and port delays
# write_timing_model counts the clock port's driving cell into every arc,
# which made a block's hold look 23 ps better at the top than flat timing.
# The model sets its own arrivals at the ports, and OpenSTA crashes once a
# clock that a -reference_pin delay names is deleted, so the port delays are
# skipped as well.
set skipped {set_driving_cell set_input_delay set_output_delay}
foreach command $skipped {
  rename ::$command ::model_$command
  proc ::$command {args} {}
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach command $skipped {
  rename ::$command {}
  rename ::model_$command ::$command
}

# Report the tree and the register paths of this corner alone
source $::env(PROJECT_DIR)/flow/reports.tcl
report_clock_tree views $corner clock_tree_$corner.rpt
report_clock_pairs views timing_$corner.rpt

# Hand the divided clocks' registers to clk_core
# write_timing_model puts arcs only on the port of the capturing or launching
# clock, so the ports of clk_half and clk_qtr had none (R15). clk_core reaches
# those registers through the same divider gates, with the same latency.
delete_generated_clock [get_clocks {clk_half clk_qtr}]

# Write the model on extracted parasitics
write_timing_model -library_name rugao_demod_$corner -cell_name rugao_demod views/rugao_demod_$corner.lib
puts "views: rugao_demod_$corner.lib written"

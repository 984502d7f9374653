# ECO 1 timing of the new paths and the block

source $::env(PROJECT_DIR)/flow/settings.tcl
set_thread_count $thread_count
set corner $::env(TIMING_CORNER)
set mode $::env(SIGNOFF_MODE)
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read one corner, with the clock gate's arc as sign-off reads it
set process [dict get {slow SS typical TT fast FF} $corner]
suppress_message STA 1212
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set lib [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
    if {$group eq "SEQ"} {
      set file [open $lib rb]
      if {[string match *.gz $lib]} {
        zlib push gunzip $file
      }
      set text [read $file]
      close $file
      regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
      set lib [file rootname [file tail [string map {.gz {}} $lib]]]_ungated.lib
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $lib
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_spef $::env(REPORT_SPEF)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set name ${corner}_$mode
set out [open eco1_$name.txt w]
proc slack_line {label paths} {
  if {[llength $paths] == 0} {
    return [format "%-34s none" $label]
  }
  set path [lindex $paths 0]
  return [format "%-34s %8.1f ps  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report the block's worst paths
puts $out [slack_line "block setup" [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]]
puts $out [slack_line "block hold" [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]]

# Report the new paths
# New registers are the cells of the three new modules; the read data and
# response registers of the register file take the new OR stage.
set new_registers [get_cells -quiet -filter "ref_name =~ SDFH*" {u_demap_saturated/* u_llrbuf_saturated/* u_csr_saturated/*}]
set merged_registers [get_cells -quiet {u_csr/csr_rdata* u_csr/csr_rresp* u_csr/csr_bresp*}]
if {[llength $new_registers] > 0} {
  puts $out [slack_line "setup to new registers" [find_timing_paths -path_delay max -to $new_registers -group_path_count 1 -sort_by_slack]]
  puts $out [slack_line "setup from new registers" [find_timing_paths -path_delay max -from $new_registers -group_path_count 1 -sort_by_slack]]
  puts $out [slack_line "hold to new registers" [find_timing_paths -path_delay min -to $new_registers -group_path_count 1 -sort_by_slack]]
  puts $out [slack_line "hold from new registers" [find_timing_paths -path_delay min -from $new_registers -group_path_count 1 -sort_by_slack]]
}
puts $out [slack_line "setup to csr response registers" [find_timing_paths -path_delay max -to $merged_registers -group_path_count 1 -sort_by_slack]]
puts $out [slack_line "hold to csr response registers" [find_timing_paths -path_delay min -to $merged_registers -group_path_count 1 -sort_by_slack]]

# Report the clock-pin slew of the leaves that took new sinks
if {[info exists ::env(REPORT_LINKS)] && [file exists $::env(REPORT_LINKS)]} {
  set leaves {}
  set file [open $::env(REPORT_LINKS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 5} {
      dict set leaves [lindex $line 4] 1
    }
  }
  close $file
  set worst 0.0
  set worst_leaf ""
  foreach leaf [dict keys $leaves] {
    set net [get_nets -quiet $leaf]
    if {[llength $net] == 0} {
      puts $out "leaf $leaf not found"
      continue
    }
    set leaf_worst 0.0
    set sinks 0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      set leaf_worst [expr {max($leaf_worst, $slew)}]
      incr sinks
    }
    puts $out [format "leaf %-36s %2d sinks, clock-pin slew %.1f ps" $leaf $sinks $leaf_worst]
    if {$leaf_worst > $worst} {
      set worst $leaf_worst
      set worst_leaf $leaf
    }
  }
  puts $out [format "leaves with new sinks: %d, worst clock-pin slew %.1f ps on %s" [dict size $leaves] $worst $worst_leaf]
}
close $out
puts "report_eco1: $name written to eco1_$name.txt"

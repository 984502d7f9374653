# Port paths of the flat final database

source $::env(PROJECT_DIR)/flow/settings.tcl
set_thread_count $thread_count

# Load the corner
set corner $::env(TIMING_CORNER)
read_db $::env(MODEL_DB)
set timing_corners [list $corner]
if {$corner eq "typical"} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  suppress_message STA 1212
  define_corners typical
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner typical [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty -corner typical $platform_dir/lib/NLDM/$macro.lib
  }
} else {
  source $::env(PROJECT_DIR)/flow/corners.tcl
}
read_spef $::env(MODEL_SPEF)

# Read the func constraints as sign-off reads them
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/constraints/rugao_demod.sdc
puts "check_model: flat $corner loaded"

# Write the mean clock arrival of each clock
set out [open $::env(MODEL_FLAT_OUT) w]
foreach clock {clk_core clk_half clk_qtr} {
  puts $out [format "clock %s %.2f" $clock [mean_clock_arrival $clock]]
}

# Write the worst setup and hold path of every port bit
# A path is named by its port and its launching and capturing clocks.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  puts $out "pin $name $direction"
  if {$name in {clk_core scan_clk}} continue
  foreach check {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    }
    foreach path_end $ends {
      set clocks {}
      foreach property {startpoint_clock endpoint_clock} {
        set clock [get_property $path_end $property]
        lappend clocks [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
      }
      puts $out [format "port %s %s %s %s %s %.2f" $name $direction $check {*}$clocks [get_property $path_end slack]]
    }
  }
}
close $out
puts "check_model: flat $corner port paths written to [file tail $::env(MODEL_FLAT_OUT)]"

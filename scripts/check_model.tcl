# Rugao-DEMOD timing model against flat timing

set corner $::env(TIMING_CORNER)
set model $::env(MODEL_LIB)
# The model holds no on-chip variation inside the block and no clock
# reconvergence credit, which moved port slack by up to 48 ps at SS on R15.
set tolerance [expr {[info exists ::env(MODEL_TOLERANCE)] ? $::env(MODEL_TOLERANCE) : 50.0}]
puts "check_model: $corner model [file tail $model], tolerance $tolerance ps"

# Read the flat figures
set flat [open $::env(MODEL_FLAT_OUT)]
set mean_arrival {}
set pins {}
set flat_paths {}
foreach line [split [read $flat] \n] {
  switch -- [lindex $line 0] {
    clock {dict set mean_arrival [lindex $line 1] [lindex $line 2]}
    pin {dict set pins [lindex $line 1] [lindex $line 2]}
    port {dict set flat_paths [lrange $line 1 5] [lindex $line 6]}
  }
}
close $flat

# Load the cells of the corner and the model
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]
suppress_msg 1212
foreach group {AO INVBUF OA SIMPLE SEQ} {
  read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_RVT_${process}_nldm_*.lib*]] 0]
}
read_liberty $model

# Build a top that holds one instance of the block
set buses {}
set bus_bits {}
dict for {name direction} $pins {
  if {$direction ni {input output}} continue
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict set buses $bus $direction
    dict lappend bus_bits $bus $bit
  } else {
    dict set buses $name $direction
  }
}
set ports {}
set declarations {}
set connections {}
dict for {name direction} $buses {
  lappend ports $name
  set range ""
  if {[dict exists $bus_bits $name]} {
    set bits [dict get $bus_bits $name]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set top_file [file rootname $::env(MODEL_FLAT_OUT)]_top.v
set top [open $top_file w]
puts $top "module rugao_demod_top ([join $ports {, }]);"
puts $top [join $declarations \n]
puts $top "  rugao_demod u_demod (\n[join $connections ,\n]\n  );"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design rugao_demod_top

# Clocks at the clock port
# The divided clocks are generated on the port as well, so that a port path
# launches and captures on the clock of its registers inside the block.
create_clock -name clk_core -period 947 [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} -add [get_ports clk_core]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} -add [get_ports clk_core]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets of the interface specification
# Each is counted from the mean clock arrival of the block's registers, which
# the model does not hold, so the flat figure is added.
set budgets {
  *_phase     clk_core  380
  smp_*       clk_core  380
  llr_*       clk_half  950
  csr_*       clk_half 1040
  mac_*       clk_qtr  1700
  scan_in*    clk_core  470
  scan_out*   clk_core  470
}
set constrained {}
foreach {pattern clock budget} $budgets {
  set mean [dict get $mean_arrival $clock]
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet $pattern] {
    if {[get_full_name $port] in $constrained} continue
    lappend constrained [get_full_name $port]
    lappend [dict get {input inputs output outputs} [get_property $port direction]] $port
  }
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max [expr {$budget + $mean}] $inputs
    set_input_delay -clock $clock -min $mean $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$budget - $mean}] $outputs
    set_output_delay -clock $clock -min [expr {-$mean}] $outputs
  }
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Resets
# The block bounds each reset wire to one core period without clock latency.
# The model counts the latency of the synchronizer's clock into its arc, so
# the bound is shortened by that clock's mean arrival.
dict for {key slack} $flat_paths {
  lassign $key name direction check launch capture
  if {[string match rst_* $name] && $check eq "max"} {
    set_max_delay [expr {947 - [dict get $mean_arrival $capture]}] -ignore_clock_latency -from [get_ports $name]
    set_false_path -hold -from [get_ports $name]
  }
}

# Compare every flat port path with the same path through the model
set report [open $::env(MODEL_REPORT) w]
puts $report [format "%-20s %-5s %-9s    %-9s %8s %8s %10s" port check launch capture flat model difference]
set failures 0
set groups {}
dict for {key flat_slack} $flat_paths {
  lassign $key name direction check launch capture
  set arguments [list -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if {$direction eq "input"} {
    lappend arguments -from [get_ports $name]
    if {$capture ne "none"} {
      lappend arguments -to [get_clocks $capture]
    }
  } else {
    if {$launch ne "none"} {
      lappend arguments -from [get_clocks $launch]
    }
    lappend arguments -to [get_ports $name]
  }
  set ends [find_timing_paths {*}$arguments]
  set label [format "%-20s %-5s %-9s to %-9s" $name [dict get {max setup min hold} $check] $launch $capture]
  if {[llength $ends] == 0} {
    puts $report "$label [format %8.1f $flat_slack]  missing"
    puts "FAIL $label: no path in the model (flat slack $flat_slack ps)"
    incr failures
    continue
  }
  set model_slack [get_property [lindex $ends 0] slack]
  set difference [expr {$model_slack - $flat_slack}]
  puts $report [format "%s %8.1f %8.1f %10.1f" $label $flat_slack $model_slack $difference]
  if {abs($difference) > $tolerance} {
    puts [format "FAIL %s: flat %.1f ps, model %.1f ps, difference %.1f ps" $label $flat_slack $model_slack $difference]
    incr failures
  }

  # Collect the differences by port group and check
  regsub {\[[0-9]+\]$} $name {} group
  set group_key "$group [dict get {max setup min hold} $check]"
  dict lappend groups $group_key $difference
}
close $report

# Print the spread of each port group
dict for {group_key differences} $groups {
  puts [format "check_model: %-20s %-5s %4d paths, model minus flat %6.1f to %6.1f ps" {*}$group_key \
    [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
puts "check_model: $corner, [dict size $flat_paths] port paths, full table in [file tail $::env(MODEL_REPORT)]"
if {$failures} {
  puts "check_model: FAIL $failures port paths differ by more than $tolerance ps or are missing from the model"
  exit 1
}
puts "check_model: PASS"

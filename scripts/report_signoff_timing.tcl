# Sign-off timing reports of one mode and corner

source $::env(PROJECT_DIR)/flow/settings.tcl
set_thread_count $thread_count

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set report_dir $::env(REPORT_DIR)
set name ${mode}_$corner

# Placement parasitics are for trial runs on a database without routing
set parasitics spef
if {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) ne ""} {
  set parasitics $::env(REPORT_PARASITICS)
}
if {$mode ni {func shift} || $corner ni {slow typical fast} || $parasitics ni {spef placement}} {
  error "reports: mode $mode, corner $corner, parasitics $parasitics; expected func or shift, slow, typical or fast, and spef or placement"
}

# Check the inputs
set db_file $::env(REPORT_DB)
set sdc_file $::env(PROJECT_DIR)/flow/constraints/rugao_demod.sdc
set inputs [list $db_file $sdc_file]
if {$parasitics eq "spef"} {
  set spef_file $::env(REPORT_SPEF)
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file readable $file]} {
    error "reports: $file is missing"
  }
}
file mkdir $report_dir

puts "reports: $name reading $db_file"
read_db $db_file

# Read the Liberty views of the corner as sign-off reads them
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $::env(PROJECT_DIR)/flow/signoff_views.tcl

# Read the parasitics
if {$parasitics eq "spef"} {
  puts "reports: $name reading $spef_file"
  read_spef $spef_file
} else {
  puts "reports: $name estimating parasitics from placement"
  source $::env(PROJECT_DIR)/flow/backend_settings.tcl
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
}

# Read the constraints of the mode as sign-off reads them
# The SDC follows the parasitics, because its port delays refer to the mean
# clock arrival of the built tree.
puts "reports: $name reading $sdc_file in $mode mode"
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(PROJECT_DIR)/flow/reports.tcl

# Write a report: its title lines, then the lines of a file
proc write_report {file_name title body_file} {
  set body [open $body_file]
  set lines [read $body]
  close $body
  set report [open $file_name w]
  puts $report [join $title \n]
  puts $report ""
  puts -nonewline $report $lines
  close $report
  file delete $body_file
  puts "reports: $file_name written"
}

set corner_label [dict get {slow SS typical TT fast FF} $corner]
set source_line "Database $db_file, parasitics estimated from placement"
if {$parasitics eq "spef"} {
  set source_line "Database $db_file, parasitics $spef_file"
}
set checks {max setup min hold}

# Summarize the slack of each pair of clocks
puts "reports: $name slack of each pair of clocks"
report_clock_pairs "reports: $name" pairs.rpt
set summary [open pairs.rpt]
set summary_lines [split [read $summary] \n]
close $summary

# Match every timed pair with its summary line
set pairs {}
dict for {check label} $checks {
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      set found [find_timing_paths -path_delay $check -from $launch -to $capture -group_path_count 1]
      if {![llength $found]} continue
      set pair [list $check [get_name $launch] [get_name $capture]]
      set pattern [format {^%s +%s +to +%s +WNS +-?[0-9.]+ ps +TNS +-?[0-9.]+ ps +failing [0-9]+$} $label {*}[lrange $pair 1 2]]
      if {![llength [lsearch -all -regexp $summary_lines $pattern]]} {
        error "reports: $name has no summary line for $label from [lindex $pair 1] to [lindex $pair 2]"
      }
      lappend pairs $pair
    }
  }
}
if {![llength $pairs]} {
  error "reports: $name found no timed path between any two clocks"
}
if {[llength $pairs] != [llength [lsearch -all -regexp $summary_lines {WNS}]]} {
  error "reports: $name summary has [llength [lsearch -all -regexp $summary_lines {WNS}]] lines for [llength $pairs] timed pairs"
}
write_report $report_dir/timing_$name.rpt [list \
  "rugao_demod timing, $mode mode, $corner corner ($corner_label)" \
  $source_line \
  "Worst (WNS) and total (TNS) slack in ps and failing endpoints of each launch and capture clock"] pairs.rpt

# Report the worst setup and hold path of each pair
puts "reports: $name worst path of each pair"
set paths [open worst_paths.rpt w]
close $paths
foreach pair $pairs {
  lassign $pair check launch capture
  set paths [open worst_paths.rpt a]
  puts $paths "== [dict get $checks $check] $launch to $capture"
  close $paths
  report_checks -path_delay $check -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1 \
    -format full >> worst_paths.rpt
}
write_report $report_dir/paths_$name.rpt [list \
  "rugao_demod worst paths, $mode mode, $corner corner ($corner_label)" \
  $source_line \
  "The worst setup and hold path of each launch and capture clock, times in ps"] worst_paths.rpt

# Report insertion delay and skew of the func clocks at SS and FF
if {$mode eq "func" && $corner ne "typical"} {
  puts "reports: $name insertion delay and skew"
  report_clock_tree "reports: $name" $corner clock_tree.rpt
  set tree [open clock_tree.rpt]
  set tree_text [read $tree]
  close $tree
  foreach clock {clk_core clk_half clk_qtr} {
    if {![regexp -line "^$clock +$corner +registers +\[0-9\]+ +insertion" $tree_text]} {
      error "reports: $name has no insertion delay of $clock"
    }
  }
  foreach clock {clk_half clk_qtr} {
    if {![regexp -line "^clk_core and $clock $corner: skew +-?\[0-9.\]+ ps" $tree_text]} {
      error "reports: $name has no skew across clk_core and $clock"
    }
  }
  write_report $report_dir/clocks_$corner.rpt [list \
    "rugao_demod clock tree, func mode, $corner corner ($corner_label)" \
    $source_line \
    "Insertion delay from the clk_core port to the register clock pins and skew, in ps"] clock_tree.rpt
}
puts "reports: $name done"

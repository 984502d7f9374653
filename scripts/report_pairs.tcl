# Func-mode timing of each pair of clocks on the final database
#
# One corner a session (TIMING_CORNER slow or fast), on the extracted SPEF of the
# hand-off views, with the SDC read as sign-off reads the func mode (scan_en held
# at 0). Writes pairs_CORNER.rpt (worst and total slack of every launch and
# capture clock) and paths_CORNER.rpt (the worst path of each pair). The flow's
# own final and views reports time scan_en in one period and so read worse;
# sign-off's slack check judges; this report only breaks the figures down.

source $::env(PROJECT_DIR)/flow/settings.tcl
set_thread_count $thread_count
set corner $::env(TIMING_CORNER)
read_db $::env(STA_DB)
set timing_corners [list $corner]
source $::env(PROJECT_DIR)/flow/corners.tcl
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/constraints/rugao_demod.sdc
read_spef $::env(STA_SPEF)
source $::env(PROJECT_DIR)/flow/reports.tcl
report_clock_pairs pairs_$corner pairs_$corner.rpt

# The worst path of each pair, setup at the slow corner, hold at the fast one
set check [dict get {slow max fast min} $corner]
set paths [open paths_$corner.rpt w]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    set path [find_timing_paths -path_delay $check -from $launch -to $capture -group_path_count 1]
    if {[llength $path] == 0} continue
    puts $paths "== [dict get {max setup min hold} $check] [get_name $launch] to [get_name $capture]"
    close $paths
    report_checks -path_delay $check -from $launch -to $capture -group_path_count 1 -format full >> paths_$corner.rpt
    set paths [open paths_$corner.rpt a]
  }
}
close $paths

# Clock and timing reports of the back-end stages

# Report insertion delay and skew of every clock
# The latency of a register is the late arrival of the rising clock edge at
# its clock pin in the named corner, counted from the clk_core port. The
# divided clocks are measured against the skew limit both alone and together
# with clk_core; the second figure spans every flop of both clocks, so it
# bounds the skew between flops that exchange data.
set ::latest_clock_pin {}
proc report_clock_tree {stage corner file_name} {
  # Search the arrivals, which the timer does only when asked for a slack
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $::macro_masters} continue
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
      if {$scene ne $corner} continue
      set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
      dict lappend latencies $clock $time
      if {![dict exists $::latest_clock_pin $clock] || $time > [lindex [dict get $::latest_clock_pin $clock] 1]} {
        dict set ::latest_clock_pin $clock [list [$pin instance] $time]
      }
    }
    $paths finish
  }
  if {[dict size $latencies] == 0} {
    error "$stage: no propagated clock reaches a register"
  }
  set report [open $file_name w]
  dict for {clock times} $latencies {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-9s %-5s registers %6d  insertion %6.1f to %6.1f ps, mean %6.1f  skew %5.1f ps" \
      $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]
    puts "$stage: $line"
    puts $report $line
  }
  if {[dict exists $latencies clk_core]} {
    set core [dict get $latencies clk_core]
    foreach clock {clk_half clk_qtr} {
      if {![dict exists $latencies $clock]} continue
      set both [concat $core [dict get $latencies $clock]]
      set line [format "clk_core and %s %s: skew %5.1f ps across both clocks" \
        $clock $corner [expr {[tcl::mathfunc::max {*}$both] - [tcl::mathfunc::min {*}$both]}]]
      puts "$stage: $line"
      puts $report $line
    }
  }
  close $report
}

# Report WNS, TNS and failing endpoints of each pair of clocks
# Setup and hold take the worst corner loaded. Slacks are in ps.
proc report_clock_pairs {stage file_name} {
  set report [open $file_name w]
  set clocks [all_clocks]
  foreach check {max min} {
    foreach launch $clocks {
      foreach capture $clocks {
        report_checks -path_delay $check -from $launch -to $capture -format end \
          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint > pair_endpoints.rpt
        set endpoints [open pair_endpoints.rpt]
        set lines [split [read $endpoints] \n]
        close $endpoints
        set worst ""
        set total 0.0
        set failing 0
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
        if {$worst eq ""} continue
        set line [format "%-5s %-9s to %-9s WNS %8.1f ps  TNS %10.1f ps  failing %d" \
          [dict get {max setup min hold} $check] [get_name $launch] [get_name $capture] $worst $total $failing]
        puts "$stage: $line"
        puts $report $line
      }
    }
  }
  close $report
  file delete pair_endpoints.rpt
}

# Report the clock path of the latest register of each clock
# Stage by stage from the clk_core port, so that the share of the wire, the
# root gates and each level of the tree can be read. It needs the latest
# registers that report_clock_tree found.
proc report_clock_path_depth {corner file_name} {
  set report [open $file_name w]
  close $report
  dict for {clock entry} $::latest_clock_pin {
    lassign $entry inst time
    set name [get_full_name $inst]
    set report [open $file_name a]
    puts $report [format "%s: latest register %s, insertion %.1f ps" $clock $name $time]
    close $report
    report_checks -path_delay max -corner $corner -to [get_cells $name] -format full_clock_expanded \
      -fields {fanout cap slew} >> $file_name
  }
}

# Count the markers of a router report
proc count_markers {file_name} {
  set markers 0
  if {[file exists $file_name]} {
    set report [open $file_name]
    foreach line [split [read $report] \n] {
      if {[string match "violation type*" $line]} {
        incr markers
      }
    }
    close $report
  }
  return $markers
}

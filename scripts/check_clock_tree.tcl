# Clock tree check

# Limits in ps, at the slow corner from the clk_core port
set insertion_limits {clk_core 350 clk_half 420 clk_qtr 420}
set skew_limit 80
set crossing_skew_limit 80
set divided_clocks {clk_half clk_qtr}
# A net that drives more register clock pins than this has no tree below it.
set fanout_limit 64
# Paths kept per endpoint when the pairs of exchanging flops are collected
set paths_per_endpoint 8

# Inputs, relative to the project root
proc input_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set db_file [input_value CLOCK_TREE_DB build/flow/cts/rugao_demod.odb]
set sdc_file [input_value CLOCK_TREE_SDC flow/constraints/rugao_demod.sdc]
set spef_file [input_value CLOCK_TREE_SPEF ""]
set skew_limit [input_value CLOCK_TREE_SKEW_LIMIT $skew_limit]
set crossing_skew_limit [input_value CLOCK_TREE_SKEW_LIMIT $crossing_skew_limit]

set passed 0
set failed 0
proc report {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "clock tree check: $::passed passed, $::failed failed"
  if {$::failed > 0 || $::passed == 0} {
    puts "FAIL clock tree check"
    exit 1
  }
  puts "PASS clock tree check"
  exit 0
}

# Read the database, the slow corner and the constraints
foreach file [concat $db_file $sdc_file $spef_file] {
  if {![file readable $file]} {
    report 0 inputs "$file is missing"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  report 0 inputs "FLOW_HOME is not set"
}
if {$failed} {
  finish
}
puts "reading $db_file at SS"
source flow/tech.tcl
read_db $db_file
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

puts "reading $sdc_file with the tree built"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  report 0 inputs "the constraints do not read: $message"
  finish
}
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  puts "reading $spef_file"
  read_spef $spef_file
} else {
  puts "estimating parasitics from placement"
  estimate_parasitics -placement
}

# Collect the register clock pins
# Clock gate cells are part of the tree, not sinks of it.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[string match ICG* [$cell name]]} continue
  lappend sinks $pin
}
puts "[llength $sinks] register clock pins"
report [expr {[llength $sinks] > 0}] sinks "[llength $sinks] register clock pins"
if {![llength $sinks]} {
  finish
}

# Look for a tree
# Without one, the clock mux or a divider gate drives thousands of clock pins.
set fanout {}
foreach pin $sinks {
  set net [sta::get_full_name [$pin net]]
  dict incr fanout $net
}
set widest ""
set widest_count 0
dict for {net count} $fanout {
  if {$count > $widest_count} {
    set widest $net
    set widest_count $count
  }
}
report [expr {$widest_count <= $fanout_limit}] tree \
  "[dict size $fanout] leaf nets, widest $widest with $widest_count clock pins, limit $fanout_limit"

# Measure the late rising arrival at every clock pin, per clock
# Arrivals are searched only when a slack is asked for.
sta::worst_slack_cmd max
set latency {}
set sink_net {}
set unclocked {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found 0
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
    set instance [sta::get_full_name [$pin instance]]
    if {![dict exists $latency $clock $instance] || $time > [dict get $latency $clock $instance]} {
      dict set latency $clock $instance $time
      dict set sink_net $instance [sta::get_full_name [$pin net]]
    }
    set found 1
  }
  $paths finish
  if {!$found} {
    lappend unclocked [sta::get_full_name $pin]
  }
}
report [expr {![llength $unclocked]}] propagated \
  "[llength $unclocked] clock pins without a propagated clock [lrange $unclocked 0 2]"

# Check insertion delay and skew of each clock
dict for {clock limit} $insertion_limits {
  if {![dict exists $latency $clock]} {
    report 0 $clock "no register clock pin is reached by $clock"
    continue
  }
  set times [dict values [dict get $latency $clock]]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%s: %d clock pins, insertion %.1f to %.1f ps, mean %.1f ps" $clock [llength $times] $low $high $mean]
  report [expr {$high <= $limit}] $clock/insertion [format "%.1f ps, limit %d ps" $high $limit]
  # Name the earliest and latest registers and the buffer that drives each
  set ordered [lsort -real -stride 2 -index 1 [dict get $latency $clock]]
  set count [expr {[llength $ordered] / 2}]
  foreach {label first last} [list earliest 0 4 latest [expr {$count - 5}] [expr {$count - 1}]] {
    foreach {instance time} [lrange $ordered [expr {2 * max($first, 0)}] [expr {2 * $last + 1}]] {
      set driver "no driver"
      set net [$block findNet [dict get $sink_net $instance]]
      if {$net ne "NULL"} {
        foreach driving [$net getITerms] {
          if {[$driving isOutputSignal]} {
            set driver "[[$driving getInst] getName] ([[[$driving getInst] getMaster] getName]) on [$net getName]"
          }
        }
      }
      puts [format "  %s %s: %.1f ps %s, driven by %s" $clock $label $time $instance $driver]
    }
  }
  report [expr {$high - $low <= $skew_limit}] $clock/skew [format "%.1f ps, limit %s ps" [expr {$high - $low}] $skew_limit]
}

# Check the skew between flops that exchange data across clk_core and a divided clock
# The pairs are the start and end of the worst paths into every endpoint in either direction.
proc crossing_pairs {from to} {
  set pairs {}
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count $::paths_per_endpoint -unique_paths_to_endpoint]
  foreach path_end $ends {
    set start [sta::get_full_name [[get_property $path_end startpoint] instance]]
    set end [sta::get_full_name [[get_property $path_end endpoint] instance]]
    if {![dict exists $::latency $from $start] || ![dict exists $::latency $to $end]} continue
    dict set pairs [list $start $end] [expr {[dict get $::latency $to $end] - [dict get $::latency $from $start]}]
  }
  return $pairs
}

foreach divided $divided_clocks {
  if {![dict exists $latency clk_core] || ![dict exists $latency $divided]} {
    report 0 clk_core/$divided "no latency for one of the two clocks"
    continue
  }
  set pairs [dict merge [crossing_pairs clk_core $divided] [crossing_pairs $divided clk_core]]
  if {![dict size $pairs]} {
    report 0 clk_core/$divided "no timed path between the two clocks"
    continue
  }
  set worst 0.0
  set worst_pair {}
  dict for {pair skew} $pairs {
    if {abs($skew) >= abs($worst)} {
      set worst $skew
      set worst_pair $pair
    }
  }
  puts [format "clk_core/%s: %d exchanging pairs, worst %s to %s" $divided [dict size $pairs] {*}$worst_pair]
  report [expr {abs($worst) <= $crossing_skew_limit}] clk_core/$divided/skew \
    [format "%.1f ps over %d pairs, limit %s ps" [expr {abs($worst)}] [dict size $pairs] $crossing_skew_limit]
}

finish

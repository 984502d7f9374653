# Hold buffer breakdown

# Read the database at the fast corner with the hold stage's constraints
# HOLD_DB names the database, HOLD_SPEF its extracted parasitics if any, and
# HOLD_LOG the hold stage log whose buffer counts split the repair rounds.
source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count
set db_file $::env(HOLD_DB)
set spef_file [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set log_file [expr {[info exists ::env(HOLD_LOG)] ? $::env(HOLD_LOG) : [file join [file dirname $db_file] .. hold hold.log]}]
puts "hold buffers: reading $db_file"
read_db $db_file
set timing_corners {fast}
source $::env(PROJECT_DIR)/flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(PROJECT_DIR)/flow/constraints/rugao_demod_flow.sdc
if {$spef_file ne ""} {
  puts "hold buffers: reading $spef_file"
  read_spef $spef_file
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the round sizes from the hold log
set round_sizes {}
set log [open $log_file]
foreach line [split [read $log] \n] {
  if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> count]} {
    lappend round_sizes $count
  }
}
close $log
if {[llength $round_sizes] == 0} {
  error "hold buffers: $log_file reports no hold repair"
}
puts "hold buffers: $log_file reports rounds of [join $round_sizes {, }] buffers"

# Collect the hold buffers and the port buffers
# repair_timing names its buffers holdN from one counter, in insertion order,
# so each round owns a contiguous range starting at the lowest number.
set hold_buffers {}
set through {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(?:^|/)hold([0-9]+)$} $name -> number]} {
    lappend hold_buffers [list $number $inst]
    dict set through $name hold
  } elseif {[string match port_buffer_* $name]} {
    dict set through $name port
  }
}
set hold_buffers [lsort -integer -index 0 $hold_buffers]
if {[llength $hold_buffers] == 0} {
  error "hold buffers: $db_file holds no hold buffer"
}
set first [lindex $hold_buffers 0 0]
set last [lindex $hold_buffers end 0]
puts "hold buffers: [llength $hold_buffers] hold buffers (hold$first to hold$last), [expr {[dict size $through] - [llength $hold_buffers]}] port buffers"

# Split the numbers into rounds and check them against the log
set bounds {}
set start $first
foreach size $round_sizes {
  lappend bounds [expr {$start + $size - 1}]
  set start [expr {$start + $size}]
}
proc round_of {number} {
  set round 1
  foreach bound $::bounds {
    if {$number <= $bound} {
      return $round
    }
    incr round
  }
  return later
}
set round_names {}
for {set round 1} {$round <= [llength $round_sizes]} {incr round} {
  lappend round_names $round
}
lappend round_names later
set found {}
foreach entry $hold_buffers {
  dict incr found [round_of [lindex $entry 0]]
}
foreach round $round_names size [concat $round_sizes {{}}] {
  set count [expr {[dict exists $found $round] ? [dict get $found $round] : 0}]
  if {$round eq "later"} {
    puts "hold buffers: $count buffers numbered after the hold stage"
  } else {
    puts "hold buffers: round $round has $count of the $size buffers the log reports"
  }
}

# Trace a net forward through hold and port buffers to its loads
# Inverters and plain buffers are followed too: the flops have a QN output
# only, so a flop feeding a flop's D goes through an inverter.
proc is_flop {master_name} {
  expr {[string match SDF* $master_name] || [string match DFF* $master_name]}
}
proc is_repeater {inst} {
  if {[dict exists $::through [$inst getName]]} {
    return 1
  }
  set master_name [[$inst getMaster] getName]
  expr {[string match INVx* $master_name] || [string match BUFx* $master_name]}
}
proc trace_loads {net} {
  set loads {}
  if {[$net getSigType] eq "CLOCK"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[trace_loads $output]
      }
    } else {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list bterm $bterm]
    }
  }
  return $loads
}

# Trace a net back through hold buffers, port buffers and inverters to its driver
proc trace_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Name the clocks that reach a clock pin
proc clock_names {pin_name} {
  set clocks [get_property [get_pins $pin_name] clocks]
  if {[llength $clocks] == 0} {
    return none
  }
  return [join [lsort [get_name $clocks]] +]
}

# Find the clock pin of a macro
proc macro_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Classify one load and find its worst hold path
# A delay-line flop takes D straight from another flop's output.
set endpoint_cache {}
proc endpoint_info {load} {
  lassign $load kind object
  if {$kind eq "bterm"} {
    set name [$object getName]
    set class output_port
    set pin [get_ports $name]
  } else {
    set inst [$object getInst]
    set master_name [[$inst getMaster] getName]
    set pin_name [[$object getMTerm] getName]
    set name "[$inst getName]/$pin_name"
    if {[dict exists $::endpoint_cache $name]} {
      return [dict get $::endpoint_cache $name]
    }
    set pin [get_pins $name]
    if {$master_name in $::macro_masters} {
      set class macro_input
    } elseif {![is_flop $master_name]} {
      set class other
    } elseif {$pin_name eq "SI"} {
      set class scan_input
    } elseif {$pin_name eq "D"} {
      set driver [trace_driver [$object getNet]]
      set class flop_d
      if {$driver ne "NULL" && [is_flop [[[$driver getInst] getMaster] getName]] && [$driver isOutputSignal]} {
        set class delay_line_d
      }
    } else {
      set class other
    }
  }
  if {[dict exists $::endpoint_cache $name]} {
    return [dict get $::endpoint_cache $name]
  }
  # Take the slack at the pin and the clocks of the launching and capturing registers
  # A gate input ends no path, and its slack is that of the worst path through it.
  set slack [get_property $pin slack_min]
  if {$slack eq "INF"} {
    set slack ""
  }
  set launch none
  if {$kind ne "bterm"} {
    set driver [trace_driver [$object getNet]]
    if {$driver ne "NULL" && [is_flop [[[$driver getInst] getMaster] getName]]} {
      set launch [clock_names [[$driver getInst] getName]/CLK]
    } elseif {$driver eq "NULL" && [llength [[$object getNet] getBTerms]] > 0} {
      set launch port
    }
  }
  set capture none
  if {$class eq "output_port"} {
    set capture port
  } elseif {$class ne "other"} {
    set clock_pin [expr {$class eq "macro_input" ? [macro_clock_pin $inst] : "[$inst getName]/CLK"}]
    if {$clock_pin ne ""} {
      set capture [clock_names $clock_pin]
    }
  }
  set pair "$launch->$capture"
  set info [list $name $class $pair $slack]
  dict set ::endpoint_cache $name $info
  return $info
}

# Classify every hold buffer by the worst endpoint it feeds
puts "hold buffers: timing the fast corner"
report_worst_slack -min
set class_names {scan_input delay_line_d flop_d macro_input output_port other}
set rows {}
set mixed 0
set done 0
foreach entry $hold_buffers {
  lassign $entry number inst
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set output [[$inst findITerm Y] getNet]
  set worst ""
  set classes {}
  set loads [expr {$output eq "NULL" ? {} : [trace_loads $output]}]
  foreach load $loads {
    set info [endpoint_info $load]
    dict set classes [lindex $info 1] 1
    set slack [lindex $info 3]
    if {$worst eq "" || ($slack ne "" && ([lindex $worst 3] eq "" || $slack < [lindex $worst 3]))} {
      set worst $info
    }
  }
  if {$worst eq ""} {
    set worst {{} other none {}}
  }
  if {[dict size $classes] > 1} {
    incr mixed
  }
  lassign $worst endpoint class pair slack
  lappend rows [list [$inst getName] $number [round_of $number] [$master getName] $area $class $pair $endpoint $slack [llength $loads]]
  incr done
  if {$done % 2000 == 0} {
    puts "hold buffers: $done of [llength $hold_buffers] classified"
  }
}
puts "hold buffers: $mixed buffers feed loads of more than one class, counted by their worst load"

# Write one line a buffer
set csv [open hold_buffers.csv w]
puts $csv "buffer,number,round,master,area_um2,class,clock_pair,endpoint,endpoint_slack_ps,loads"
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv

# Print class by round and class by clock pair
set pairs {}
foreach row $rows {
  dict set pairs [lindex $row 6] 1
}
set pairs [lsort [dict keys $pairs]]
proc tally {rows column} {
  set counts {}
  foreach row $rows {
    set class [lindex $row 5]
    dict incr counts "$class [lindex $row $column]"
    dict incr counts "$class total"
    dict set counts "$class area" [expr {([dict exists $counts "$class area"] ? [dict get $counts "$class area"] : 0.0) + [lindex $row 4]}]
    dict incr counts "all [lindex $row $column]"
    dict incr counts "all total"
    dict set counts "all area" [expr {([dict exists $counts "all area"] ? [dict get $counts "all area"] : 0.0) + [lindex $row 4]}]
  }
  return $counts
}
proc count_of {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}
set report [open hold_buffers.rpt w]
foreach {title column keys} [list round 2 [lrange $round_names 0 end] "clock pair" 6 $pairs] {
  set counts [tally $rows $column]
  set header [format "%-14s" class]
  foreach key $keys {
    append header [format " %18s" $key]
  }
  append header [format " %8s %10s" total area_um2]
  set lines [list "hold buffers by class and $title" $header]
  foreach class [concat $class_names all] {
    set line [format "%-14s" $class]
    foreach key $keys {
      append line [format " %18d" [count_of $counts "$class $key"]]
    }
    append line [format " %8d %10.2f" [count_of $counts "$class total"] [count_of $counts "$class area"]]
    lappend lines $line
  }
  foreach line [concat $lines {{}}] {
    puts $line
    puts $report $line
  }
}
close $report
puts "hold buffers: wrote hold_buffers.rpt and hold_buffers.csv"

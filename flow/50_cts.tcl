# Rugao-DEMOD clock tree

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count

read_db ../place/rugao_demod.odb
set timing_corners {slow fast}
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/reports.tcl
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Set wire parasitics, layers and cells
# The platform estimates clock wires at 51 ohm/um, an average over all layers,
# and the tree is routed on M5 and above.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells

# Take the SRAM clock pins off the clock nets
# The tree builder would give the macros a tree of their own and clock them
# well ahead of their flops. Their pins are hung on the register tree once it
# is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![sta::is_clock $pin]} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the tree"

# Build the tree
# The clock mux and both divider gates sit together at the root in u_clkrst.
# The gates are sinks of the clk_core tree with the insertion delay of their
# own subtrees, so one tree balanced from the mux output serves clk_core,
# clk_half and clk_qtr. No non-default rule is applied, because repair_timing
# can stop on ODB-0445 after a tree that has one. Dummy loads are left out,
# because with two corners loaded the builder finds no master for its chosen
# dummy cell (CTS-0118).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Hang each SRAM clock pin on the nearest leaf of its own clock
# Leaves are the nets of the tree that drive register clock pins. The tree is
# walked from the net that the pin was on, through the buffers of the tree.
proc clock_leaves {block root_name} {
  set leaves {}
  set pending [list [$block findNet $root_name]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master_name]} {
        incr registers
      } elseif {[string match BUF* $master_name]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set leaves [clock_leaves $block $root_name]
  if {[llength $leaves] == 0} {
    error "cts: no register leaf under $root_name for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
  }
  $iterm connect $nearest
  puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$nearest getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}

# Legalize the clock buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again on the built tree
# The port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Report the tree before repair
# Only the slow corner is reported: with both corners loaded, a divided clock
# gets the slow latency up to its gate at the fast corner too. The timing
# models are written one corner a session and report both.
report_clock_tree cts slow clock_tree.rpt
report_clock_skew > clock_skew.rpt
report_clock_latency > clock_latency.rpt
report_clock_path_depth slow clock_path.rpt
write_db tree.odb

# Repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
improve_placement
check_placement -verbose

# Report timing per clock pair
estimate_parasitics -placement
report_clock_pairs cts timing.rpt
report_checks -path_delay max -group_path_count 3 > paths.rpt
report_checks -path_delay min -group_path_count 3 > hold_paths.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db rugao_demod.odb

# Hold the clock tree to its limits
set report [open clock_tree.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^(\S+)\s+\S+\s+registers\s+\d+\s+insertion\s+\S+ to\s+(\S+) ps.*skew\s+(\S+) ps} $line -> clock high skew]} {
    if {[dict exists $cts_limits $clock] && $high > [dict get $cts_limits $clock]} {
      puts "cts: over the limit, $clock insertion $high ps"
    }
    if {$skew > $cts_skew_limit} {
      puts "cts: over the limit, $clock skew $skew ps"
    }
  } elseif {[regexp {^clk_core and (\S+) .*skew\s+(\S+) ps} $line -> clock skew] && $skew > $cts_skew_limit} {
    puts "cts: over the limit, skew $skew ps between clk_core and $clock"
  }
}
close $report

# Rugao-DEMOD clock tree

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count

read_db ../place/rugao_demod.odb
# The slow corner only: with both corners in one session a divided clock gets
# the slow latency up to its gate at the fast corner too, which showed a
# -143.7 ps hold miss at the rate buffer's read address that is -36.0 ps with
# the fast corner alone (R08). Hold is repaired in a session of its own.
set timing_corners {slow}
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/reports.tcl
read_sdc $::env(FLOW_SDC)
read_sdc $::env(PROJECT_DIR)/flow/constraints/rugao_demod_flow.sdc
set block [ord::get_db_block]

# Set wire parasitics, layers and cells
# The platform estimates clock wires at 51 ohm/um, an average over all layers,
# and the tree is routed on M5 and above.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells

# Put the clock root at the clk_core pin
# The plan puts the clock mux and both divider gates just inside the south
# edge at the clock pins, but the placer leaves them where their nets pull
# them. On the first SLVT tree (R08) the port and the mux, an LVT AO21x2
# driving the trunk to the tree's centre, took 115 ps of the 368 ps. Here the
# mux and the gates move to the pin and the mux becomes SLVT; once the tree
# is built, an SLVT BUFx16f beside the mux drives the trunk (inserted before
# the tree, it hid the registers from the tree builder, R08).
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box [$clock_pin getBBox]
set core_box [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core_box yMin] + round(0.54 * $dbu)}]
set gate_names {u_clkrst/u_icg_half/u_cell u_clkrst/u_icg_qtr/u_cell}
set mux_cells {}
foreach inst [$block getInsts] {
  if {[string match "u_clkrst/u_clkmux/*" [$inst getName]]} {
    lappend mux_cells $inst
  }
}
set gate_cells {}
foreach name $gate_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: divider gate $name not found"
  }
  lappend gate_cells $inst
}
set mux_output ""
foreach inst $mux_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getInst] getName] in $gate_names} {
        set mux_output $iterm
      }
    }
  }
}
if {$mux_output eq ""} {
  error "cts: no clock mux cell drives the divider gates"
}
set mux_driver [$mux_output getInst]
set slvt_master [string map {_75t_L _75t_SL _75t_R _75t_SL} [[$mux_driver getMaster] getName]]
replace_cell [$mux_driver getName] $slvt_master
set offset 0
foreach inst [concat $mux_cells $gate_cells] {
  $inst setLocation [expr {$pin_x + $offset}] $root_y
  $inst setPlacementStatus PLACED
  incr offset [expr {round(0.648 * $dbu)}]
}
detailed_placement
puts [format "cts: clock mux %s (%s) and divider gates placed at the clk_core pin, x %.2f um" \
  [$mux_driver getName] $slvt_master [expr {double($pin_x) / $dbu}]]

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

set macro_leaf_pins {}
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
  lappend macro_leaf_pins $iterm
}

# Give each SRAM clock pin a buffer of its own beside it
# Hung on a leaf directly, a macro pin up to 48 um from the leaf's buffer gave
# its leaf clock-pin slews up to 127 ps at TT (R10), over the 60 ps limit.
foreach iterm $macro_leaf_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [$iterm getAvgXY] found x y
  set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $pin_name _]"
  insert_buffer -buffer_cell $cts_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
}
puts "cts: [llength $macro_leaf_pins] SRAM clock pins each driven by a buffer of their own"

# Drive the trunk from beside the mux
lassign [$mux_output getAvgXY] found mux_x mux_y
set trunk_net [$mux_output getNet]
set trunk_loads [llength [$trunk_net getITerms]]
insert_buffer -buffer_cell $cts_root_buffer -net [$trunk_net getName] \
  -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu + 0.27}]] \
  -buffer_name clk_root_drive -net_name clk_root_trunk
puts "cts: clk_root_drive drives the trunk net [$trunk_net getName] ([expr {$trunk_loads - 1}] loads) from beside the mux"

# Legalize the clock buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again on the built tree
# The port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(PROJECT_DIR)/flow/constraints/rugao_demod_flow.sdc
estimate_parasitics -placement

# Report the tree before repair
report_clock_tree cts slow clock_tree.rpt
report_clock_skew > clock_skew.rpt
report_clock_latency > clock_latency.rpt
report_clock_path_depth slow clock_path.rpt
write_db tree.odb

# Repair slew, capacitance and setup at the slow corner
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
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

# Rugao-DEMOD ECO 1 splice

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/backend_settings.tcl
set_thread_count $thread_count

read_db $::env(ECO1_RELEASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PROJECT_DIR)/flow/reports.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the typical views for the wire RC units
suppress_message STA 1212
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]] 0]
  }
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment

# Read the new cells
set cells {}
set ports {}
set file [open $::env(ECO1_CELLS)]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    cell {lappend cells [lrange $line 1 end]}
    port {lappend ports [lrange $line 1 end]}
  }
}
close $file
set used_nets {}
foreach cell $cells {
  foreach {pin net} [lindex $cell 2] {
    dict set used_nets $net 1
  }
}
puts "eco1: [llength $cells] cells and [llength $ports] port bits in the new modules' netlist"

# Note the terminals of every net before the change
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $terms]
}
set terms_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set terms_before [$net getName] [net_terms $net]
  }
}

# Start the incremental route before the change
remove_fillers
set instances_before [llength [$block getInsts]]
global_route -start_incremental

# Index the release's registers by name without the mapping suffix
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [$inst getName] \$] 0] $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco1: no release register $name"
  }
  return [dict get $registers $name]
}

# Find the true output of a release register
# Every register is an SDFH, whose only output is QN. Where an inverter
# already takes QN its output is used; otherwise the splice adds one.
set added_inverters {}
proc register_output {inst} {
  global block db added_inverters
  set inverted [[$inst findITerm QN] getNet]
  foreach iterm [$inverted getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [[$load getMaster] getName]]} {
      return [[$load findITerm Y] getNet]
    }
  }
  set name eco1_output_[llength $added_inverters]
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inverter findITerm A] connect $inverted
  [$inverter findITerm Y] connect $net
  lappend added_inverters $inverter
  return $net
}

# Map the ports to release nets
# Each port of the new modules is named after the signal of the patched top
# that it joins. Release registers keep their names through the flow, so a
# port is found from its register; done_next is the D input of done_valid, and
# the three response inputs are cut from the D inputs of the csr response
# registers, which the merged outputs then drive.
set register_ports {
  demap_valid u_demap/demap_valid demap_lower_llr u_demap/demap_lower_llr demap_upper_llr u_demap/demap_upper_llr
  demap_read_valid u_demap/read_valid demap_read_close u_demap/read_close demap_sum_valid u_demap/demap_sum_valid
  flush u_ingress/flush ctx_table u_ingress/ctx_table ev_packet_done u_ingress/ev_packet_done
  done_valid u_llrbuf/done_valid done_slot u_llrbuf/done_slot
  csr_arready u_csr/csr_arready csr_wready u_csr/csr_awready
  csr_read_address u_csr/ar_addr_in csr_write_address u_csr/aw_addr_in
}
set top_ports {rst_core rst_half rst_half_next}
set input_ports {
  done_next u_llrbuf/done_valid
}
set cut_ports {
  csr_rdata_next {u_csr/csr_rdata {} csr_rdata_merged}
  csr_rresp_error_next {u_csr/csr_rresp 1 csr_rresp_error_merged}
  csr_bresp_error_next {u_csr/csr_bresp 1 csr_bresp_error_merged}
}
proc bit_name {base index} {
  return [expr {$index eq "" ? $base : "$base\\\[$index\\\]"}]
}
set port_nets {}
set cut_pins {}
set anchors {}
foreach port $ports {
  lassign $port name direction net_name
  if {![dict exists $used_nets $net_name]} continue
  if {![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base index]} {
    error "eco1: port $name has an unexpected name"
  }
  if {$base eq "clk_root"} continue
  if {$direction eq "OUTPUT"} {
    set internal 0
    dict for {next pair} $cut_ports {
      if {[lindex $pair 2] eq $base} {
        set internal 1
      }
    }
    if {!$internal} continue
  }
  if {[dict exists $register_ports $base]} {
    set inst [register [bit_name [dict get $register_ports $base] $index]]
    set net [register_output $inst]
    dict set anchors [$net getName] [list [$inst getLocation]]
  } elseif {$base in $top_ports} {
    set net [$block findNet $base]
    if {$net eq "NULL"} {
      error "eco1: no release net $base"
    }
    set driver [$net getFirstOutput]
    dict set anchors [$net getName] [list [[$driver getInst] getLocation]]
  } elseif {[dict exists $input_ports $base]} {
    set inst [register [bit_name [dict get $input_ports $base] $index]]
    set net [[$inst findITerm D] getNet]
    dict set anchors [$net getName] [list [$inst getLocation]]
  } elseif {[dict exists $cut_ports $base]} {
    lassign [dict get $cut_ports $base] register_name register_index merged
    set inst [register [bit_name $register_name [expr {$index eq "" ? $register_index : $index}]]]
    set pin [$inst findITerm D]
    set net [$pin getNet]
    set merged_name [expr {$index eq "" ? $merged : "$merged\[$index\]"}]
    dict set cut_pins $merged_name $pin
    dict set anchors [$net getName] [list [$inst getLocation]]
    dict set anchors $merged_name [list [$inst getLocation]]
  } else {
    continue
  }
  dict set port_nets $net_name $net
}
puts "eco1: [dict size $port_nets] port bits joined to release nets, [llength $added_inverters] register outputs inverted"

# Add the cells
# Each DFFHQN becomes the SDFH of the same drive and Vt, as in the scan stage.
# Its clock, scan input and scan enable are joined after placement.
# The release database keeps its module hierarchy, and the new modules have
# none in it: a new cell or net named u_csr_saturated/x is a top-level object
# whose name holds the divider. Unescaped, the parasitics reader looks for a
# module instance u_csr_saturated, finds none, and drops the object's
# parasitics without an error (STA-1648 and STA-1650, about 2,000 names in each
# of R19's ECO rounds). The divider is therefore escaped, as in any flat name
# that holds one; sign-off reads the database flat and restores the plain name.
proc flat_name {name} {
  return [string map {/ \\/} $name]
}
set new_insts {}
set new_flops {}
set eco_nets {}
proc eco_net {name} {
  global block eco_nets port_nets cut_pins
  if {[dict exists $port_nets $name]} {
    return [dict get $port_nets $name]
  }
  if {![dict exists $eco_nets $name]} {
    set net [odb::dbNet_create $block [flat_name $name]]
    dict set eco_nets $name $net
    if {[dict exists $cut_pins $name]} {
      set pin [dict get $cut_pins $name]
      $pin disconnect
      $pin connect $net
    }
  }
  return [dict get $eco_nets $name]
}
foreach cell $cells {
  lassign $cell name master_name pins
  set flop [regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]
  if {$flop} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [flat_name $name]]
  lappend new_insts $inst
  if {$flop} {
    lappend new_flops $inst
  }
  foreach {pin net_name} $pins {
    if {$net_name eq "clk_root"} continue
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
}
foreach inst $added_inverters {
  lappend new_insts $inst
}
global_connect
puts "eco1: [llength $new_insts] cells added, [llength $new_flops] of them scan flops"

# Place each new cell near the release registers it joins
# Release pins are fixed points: a register's place for the nets taken from
# registers, the D input's register for the cut nets. Each cell starts at the
# middle of its module's fixed points and moves toward the middle of its own
# fixed points and its new neighbours, a fixed point weighing four neighbours.
# Weighted equally, the neighbours drew all of R19's new cells into one patch
# of 28 x 30 um, 100 um from the demapper registers that most of them read,
# and the FF timing round could not route it.
set fixed_weight 4.0
proc module_of {inst} {
  return [lindex [split [regsub {_[0-9]+$} [string map {\\/ /} [$inst getName]] {}] /] 0]
}
set positions {}
set fixed {}
set module_points {}
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    set name [$net getName]
    if {[dict exists $anchors $name]} {
      lappend points {*}[dict get $anchors $name]
    }
  }
  dict set fixed [$inst getName] $points
  dict lappend module_points [module_of $inst] {*}$points
}
proc middle {points} {
  set n [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($n)}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($n)}]]
}
set all_points {}
dict for {module points} $module_points {
  lappend all_points {*}$points
}
foreach inst $new_insts {
  set module [module_of $inst]
  if {[dict exists $module_points $module] && [llength [dict get $module_points $module]] > 0} {
    dict set positions [$inst getName] [middle [dict get $module_points $module]]
  } else {
    dict set positions [$inst getName] [middle $all_points]
  }
}
# The new nets by their names in the database, where the divider is escaped
set new_net_names {}
dict for {name net} $eco_nets {
  dict set new_net_names [$net getName] 1
}
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $new_insts {
    set own [dict get $fixed [$inst getName]]
    set x [expr {$fixed_weight * [tcl::mathop::+ 0 {*}[lmap point $own {lindex $point 0}]]}]
    set y [expr {$fixed_weight * [tcl::mathop::+ 0 {*}[lmap point $own {lindex $point 1}]]}]
    set weight [expr {$fixed_weight * [llength $own]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || ![dict exists $new_net_names [$net getName]]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $positions [$other_inst getName]]} {
          lassign [dict get $positions [$other_inst getName]] other_x other_y
          set x [expr {$x + $other_x}]
          set y [expr {$y + $other_y}]
          set weight [expr {$weight + 1.0}]
        }
      }
    }
    if {$weight == 0} continue
    dict set positions [$inst getName] [list [expr {$x / $weight}] [expr {$y / $weight}]]
  }
}
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells only
# Release cells are locked, so none moves, and each new cell keeps a free
# site on either side of it.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0.0
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
}
puts [format "eco1: new cells legalized, at most %.1f um from their first place" [$block dbuToMicrons [expr {round($moved)}]]]
set wire 0
dict for {name net} $eco_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] > 1} {
    incr wire [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
}
puts [format "eco1: new nets' half-perimeter wire %.0f um" [$block dbuToMicrons $wire]]
foreach module [dict keys $module_points] {
  set xs {}
  set ys {}
  foreach inst $new_insts {
    if {[module_of $inst] ne $module} continue
    lassign [$inst getLocation] x y
    lappend xs [$block dbuToMicrons $x]
    lappend ys [$block dbuToMicrons $y]
  }
  puts [format "eco1: %s %d cells at x %.1f to %.1f um, y %.1f to %.1f um" $module [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Find the ungated leaves of clk_core
# A leaf is a net of the tree that clocks registers; it is ungated when buffers
# alone lead from it to clk_root, with an even number of inverters.
set root_net [$block findNet clk_root]
set lineage {}
proc ungated {net} {
  global lineage root_net
  set name [$net getName]
  if {[dict exists $lineage $name]} {
    return [dict get $lineage $name]
  }
  set result -1
  if {$net eq $root_net} {
    set result 0
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set master [[$driver getInst] getMaster]
      set input [[$driver getInst] findITerm A]
      if {[regexp {^(BUF|INV|HB)} [$master getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
        set above [ungated [$input getNet]]
        if {$above >= 0} {
          set result [expr {$above + [string match INV* [$master getName]]}]
        }
      }
    }
  }
  dict set lineage $name $result
  return $result
}
set leaves {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || $net eq $root_net} continue
  set level [ungated $net]
  if {$level < 0 || $level % 2} continue
  dict lappend leaves [$net getName] $inst
}
puts "eco1: [dict size $leaves] ungated clk_core leaves"

# Trace the scan chains
# A flop's scan input comes from the previous flop's QN, straight or through
# buffers; a chain starts at a scan_in port.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}
set next_flop {}
set first_flops {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [scan_source [$inst findITerm SI]]
  if {$source eq "port"} {
    lappend first_flops $inst
  } elseif {$source ne ""} {
    dict set next_flop [$source getName] $inst
  }
}
set chain_of {}
set chain_length {}
set chain 0
foreach first $first_flops {
  set length 0
  set inst $first
  while {1} {
    dict set chain_of [$inst getName] $chain
    incr length
    if {![dict exists $next_flop [$inst getName]]} break
    set inst [dict get $next_flop [$inst getName]]
  }
  dict set chain_length $chain $length
  incr chain
}
puts "eco1: [dict size $chain_length] chains, lengths [lsort -integer [dict values $chain_length]]"

# Hang each new flop on a leaf and link it into a chain
# The leaf is the nearest ungated clk_core leaf that has taken fewer than two
# new sinks and holds a chain link whose two flops it clocks, in a chain with
# room. A chain of the release's full length takes at most 10 new flops and
# the short one 22, so that none passes 1,040.
set chain_limit 1040
set leaf_added {}
set chain_added {}
set links {}
proc distance {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}
set leaf_points {}
dict for {name sinks} $leaves {
  set xs [lmap inst $sinks {lindex [$inst getLocation] 0}]
  set ys [lmap inst $sinks {lindex [$inst getLocation] 1}]
  dict set leaf_points $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach flop $new_flops {
  set order {}
  dict for {name point} $leaf_points {
    lappend order [list [distance $flop $point] $name]
  }
  set done 0
  foreach candidate [lsort -integer -index 0 $order] {
    set leaf [lindex $candidate 1]
    if {[dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= 2} continue
    set best ""
    foreach sink [dict get $leaves $leaf] {
      set name [$sink getName]
      if {![dict exists $next_flop $name] || ![dict exists $chain_of $name]} continue
      set next [dict get $next_flop $name]
      if {[[$next findITerm CLK] getNet] ne [[$sink findITerm CLK] getNet]} continue
      set chain [dict get $chain_of $name]
      set added [expr {[dict exists $chain_added $chain] ? [dict get $chain_added $chain] : 0}]
      set room [expr {$chain_limit - [dict get $chain_length $chain]}]
      if {$added >= $room} continue
      set cost [distance $sink [$flop getLocation]]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $sink $next $chain]
      }
    }
    if {$best eq ""} continue
    lassign $best cost previous next chain
    set clock_net [[$previous findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
    set link_input [$next findITerm SI]
    set link_net [$link_input getNet]
    $link_input disconnect
    [$flop findITerm SI] connect $link_net
    $link_input connect [[$flop findITerm QN] getNet]
    dict set next_flop [$previous getName] $flop
    dict set next_flop [$flop getName] $next
    dict set chain_of [$flop getName] $chain
    dict incr leaf_added $leaf
    dict incr chain_added $chain
    lappend links [list [$flop getName] $chain [$previous getName] [$next getName] $leaf]
    set done 1
    break
  }
  if {!$done} {
    error "eco1: no leaf with a free chain link for [$flop getName]"
  }
}
# Buffer the new chain links
# A new flop's QN drove its successor's scan input straight, and R19's FF shift
# round left hold at -2.6 ps on three such links, which its hold repair did not
# mend (RSZ-0064). The two flops of a link share a leaf but not a place: a new
# flop takes a leaf near it that has room for a sink and a chain with room for
# a flop, and the release flop ahead of it in the chain lay 42 um away at the
# median and 97 um at most (this splice without these buffers, 9f168a8). So
# each link out of a new flop goes through a BUFx2_ASAP7_75t_R, the master of
# the release's own hold buffers, placed at the new flop, which then drives
# one buffer input beside it; and where the link into the new flop comes
# straight from a release flop's QN, a buffer at that flop takes the long wire
# off its functional output. Without it that wire cost the release path from
# u_eq/channel_upper_im[2] 90 ps at SS (-64 ps; release 1.0 +26 ps).
set hold_buffers {}
proc link_buffer {name driver_net input near} {
  global block db hold_buffers
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $input disconnect
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $input connect $net
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  lappend hold_buffers $buffer
}
set link_outputs 0
foreach link $links {
  lassign $link flop_name chain previous_name next_name leaf
  set flop [$block findInst $flop_name]
  set next [$block findInst $next_name]
  set input [$next findITerm SI]
  set output [$flop findITerm QN]
  if {[$input getNet] ne [$output getNet]} {
    error "eco1: $next_name/SI is not on $flop_name/QN"
  }
  link_buffer eco1_scan_hold_$link_outputs [$output getNet] $input $flop
  incr link_outputs
}
set link_inputs 0
foreach link $links {
  set flop [$block findInst [lindex $link 0]]
  set input [$flop findITerm SI]
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco1: [lindex $link 0]/SI has no driver"
  }
  set source [$driver getInst]
  if {$source in $new_insts || ![string match SDFH* [[$source getMaster] getName]]} continue
  link_buffer eco1_scan_tap_$link_inputs [$input getNet] $input $source
  incr link_inputs
}
global_connect
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $hold_buffers} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $hold_buffers {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
lappend new_insts {*}$hold_buffers
puts "eco1: $link_outputs buffers on the links out of new flops, $link_inputs on links into them from a release flop's QN"

set report [open eco1_links.txt w]
foreach link $links {
  puts $report $link
}
close $report
dict for {chain added} $chain_added {
  puts "eco1: chain $chain takes $added new flops, [expr {[dict get $chain_length $chain] + $added}] in all"
}
dict for {leaf added} $leaf_added {
  puts "eco1: leaf $leaf takes $added new sinks, [expr {[llength [dict get $leaves $leaf]] + $added}] in all"
}
puts "eco1: [llength $links] flops on [dict size $chain_added] chains and [dict size $leaf_added] leaves"

# Find the nets to route
# Every net whose terminals changed is routed again, and so are the nets of
# release cells within 1 um of a new cell, whose pin access the new cells can
# take, as in the timing ECO's rounds.
set nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK}
      && (![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net])} {
    dict set nets $name $net
  }
}
set changed_nets [dict size $nets]
set reach [$block micronsToDbu 1.0]
set bin_size [$block micronsToDbu 10.0]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}] $inst
}
foreach new_inst $new_insts {
  set box [$new_inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach inst [dict get $bins $bx,$by] {
        set other [$inst getBBox]
        if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: $changed_nets nets changed, [dict size $nets] routed again with the nets of nearby cells"
set file [open eco1_change.txt w]
puts $file "cells_added [expr {[llength [$block getInsts]] - $instances_before}]"
puts $file "netlist_cells [llength $cells]"
puts $file "inverters_added [llength $added_inverters]"
puts $file "nets_changed $changed_nets"
puts $file "nets_routed [dict size $nets]"
close $file
global_route -end_incremental -allow_congestion -congestion_report_file congestion_eco1.rpt

# Route in detail
# A pin without access point stops the router (DRT-1231); that net's wires
# are destroyed and the route is run again, at most twice.
proc failed_pin_nets {log_name} {
  global block
  set nets {}
  set log [open $log_name]
  foreach line [split [read $log] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  close $log
  return $nets
}
set attempt 1
while {1} {
  utl::teeFileBegin drt_eco1.log
  set failed [catch {detailed_route -output_drc route_drc_eco1.rpt -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} break
  set blocked [failed_pin_nets drt_eco1.log]
  if {[dict size $blocked] == 0 || $attempt == 3} {
    error "eco1: detailed route failed: $message"
  }
  dict for {name net} $blocked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco1: detailed route stopped on pins without access point, [dict size $blocked] more nets: [dict keys $blocked]"
  incr attempt
}
set markers [count_markers route_drc_eco1.rpt]
puts "eco1: $markers router markers left (route_drc_eco1.rpt)"
if {$markers > 0} {
  error "eco1: $markers router markers left"
}
set antennas [check_antennas -report_file antennas_eco1.rpt]
puts "eco1: $antennas antenna violations"

filler_placement $fill_masters
check_placement -verbose
global_connect
write_db rugao_demod.odb

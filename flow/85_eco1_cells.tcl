# Rugao-DEMOD ECO 1 cells

source $::env(PROJECT_DIR)/flow/settings.tcl
set_thread_count $thread_count
source $::env(PROJECT_DIR)/flow/tech.tcl

# Link the new modules' netlist flat
read_verilog $::env(ECO1_CELLS_NETLIST)
link_design rugao_demod_eco1_cells
set block [ord::get_db_block]

# List the cells, their connections and the ports
# The splice reads this list into the release database, so names stay as the
# linked netlist gives them.
set out [open cells.tcl w]
set count 0
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  puts $out [list cell [$inst getName] [[$inst getMaster] getName] $pins]
  incr count
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  puts $out [list port [$bterm getName] [$bterm getIoType] [$net getName]]
}
close $out
puts "eco1 cells: $count cells, [llength [$block getBTerms]] port bits"

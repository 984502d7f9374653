# Cell boxes by top-level unit

# Read the design and the macro plan
source $::env(PROJECT_DIR)/flow/settings.tcl
read_db $::env(UNITS_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(UNITS_FILE) w]

proc microns {box} {
  global dbu
  format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $dbu}}]
}

# Write the die and the units of the top module
puts $out "die [microns [$block getDieArea]]"
set units {}
foreach child [[$block getTopModule] getChildren] {
  lappend units [$child getName]
}
if {[llength $units] == 0} {
  error "dump_units: the database holds no hierarchy under [$block getName]"
}
puts $out "units $units"

# Name the macros as the floorplan places them
# The floorplan takes the macros of one master under one path in name order.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_names [dict create]
foreach row $macro_plan {
  lassign $row name master_name pattern
  set candidates {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]
        && ![dict exists $macro_names [$inst getName]]} {
      lappend candidates [$inst getName]
    }
  }
  if {[llength $candidates] > 0} {
    dict set macro_names [lindex [lsort -dictionary $candidates] 0] $name
  }
}

# Write macros and placed cells
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set label [expr {[dict exists $macro_names $name] ? [dict get $macro_names $name] : $name}]
    puts $out "macro $label [$master getName] [microns [$inst getBBox]]"
    dict incr counts macro
    continue
  }

  # Skip taps, fillers and cells not yet placed
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {![$inst isPlaced]} {
    dict incr counts unplaced
    continue
  }
  set unit [lindex [split $name /] 0]
  if {$unit eq $name || $unit ni $units} {
    set unit -
  }
  puts $out "cell $unit [microns [$inst getBBox]]"
  dict incr counts $unit
}
close $out

# Report the cells of each unit
dict for {unit count} $counts {
  puts [format "dump_units: %-10s %7d" $unit $count]
}
if {[dict exists $counts unplaced]} {
  file delete $::env(UNITS_FILE)
  error "dump_units: [dict get $counts unplaced] cells are not placed"
}

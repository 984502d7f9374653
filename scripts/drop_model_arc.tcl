# Drop one timing arc from a Liberty model

# Read the model named by the arguments: IN.lib PIN OUT.lib
lassign $argv in_file pin_name out_file
set file [open $in_file]
set text [read $file]
close $file

# Find the pin and its first timing group
set pin_start [string first "pin(\"$pin_name\")" $text]
if {$pin_start < 0} {
  puts "drop_model_arc: no pin $pin_name in $in_file"
  exit 1
}
set start [string first "timing()" $text $pin_start]
set open_brace [string first "\{" $text $start]

# Find the brace that closes the group
set depth 0
for {set index $open_brace} {$index < [string length $text]} {incr index} {
  set char [string index $text $index]
  if {$char eq "\{"} {
    incr depth
  } elseif {$char eq "\}"} {
    incr depth -1
    if {$depth == 0} break
  }
}

set file [open $out_file w]
puts -nonewline $file [string range $text 0 [expr {$start - 1}]][string range $text [expr {$index + 1}] end]
close $file
puts "drop_model_arc: dropped the first timing group of $pin_name in [file tail $out_file]"

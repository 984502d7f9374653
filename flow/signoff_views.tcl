# ASAP7 Liberty views of one corner for sign-off's timing

# Read the views of the corner in $corner without the clock gate's condition
# The clock arc of ASAP7's ICG holds only when ENA + !ENA * SE, and OpenSTA
# passes no edge through a gate whose SE is held at 1, as test_mode holds it
# in shift mode. Sign-off reads the arc without the condition, so these
# run-time copies of the SEQ views, in the current folder, drop it too.
proc read_ungated {corner lib} {
  set file [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $file
  }
  set text [read $file]
  close $file
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$count == 0} {
    error "liberty: no gated clock arc found in $lib"
  }
  set copy [file rootname [file tail [string map {.gz {}} $lib]]]_ungated.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  puts "liberty: $copy without the clock gate's arc condition ($count arcs)"
  read_liberty -corner $corner $copy
}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128}
set process [dict get {slow SS typical TT fast FF} $corner]
suppress_message STA 1212
define_corners $corner
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # Take the oldest release where the kit ships two (SIMPLE RVT FF), as the platform does
    set lib [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
    if {$group eq "SEQ"} {
      read_ungated $corner $lib
    } else {
      read_liberty -corner $corner $lib
    }
  }
}
foreach macro $macro_masters {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}

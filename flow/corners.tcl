# ASAP7 timing corners

# Read the Liberty views of every corner named in timing_corners
# The slow corner is SS at 0.63 V and 100 C, the fast one FF at 0.77 V and 0 C.
# The macros ship a typical view only, so both corners read it and the SDC derates it.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_order {L R SL}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128}
set corner_process {slow SS fast FF}

suppress_message STA 1212
define_corners {*}$timing_corners
foreach corner $timing_corners {
  set process [dict get $corner_process $corner]
  foreach vt $vt_order {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # Take the oldest release where the kit ships two (SIMPLE RVT FF), as the platform does
      set lib [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

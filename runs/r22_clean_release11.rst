R22: release 1.1 rebuilt by one make signoff from an empty build folder
========================================================================

R22 is one ``make signoff NUM_CORES=12 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` on a fresh
clone of 8a64f8d with an empty build folder and the lock beside the clone, on an
otherwise idle machine (15 cores, 47 GB). It rebuilt release 1.0 from synthesis to the
views, then ECO 1 (patched copy, the new modules' synthesis, the splice, the timing
rounds, final stage and views), then ran both sign-off configurations side by side with
``make reports checks`` and ``make checks-eco1``. Every stage took 12 threads, one
detailed router at a time. Nothing else ran on the machine.

Time
----

``/usr/bin/time`` around make::

  make signoff: 15835.20 s, 26670024 kB

15,835 s is 4 h 23 min 55 s; peak memory 26.7 GB (an ECO 1 round). The stage times that
the flow prints, in order::

  release 1.0                       ECO 1
  synth               252 s         splice                 891 s
  floorplan            13 s         extraction              45 s
  pdn                  76 s         TT func round          809 s
  scan                 11 s         TT shift round         811 s
  place               589 s         FF func round          846 s
  cts                 222 s         FF shift round         944 s
  hold                 79 s         SS func round          914 s
  grt                 576 s         SS shift round          98 s
  route             1,532 s         final                  453 s
  eco (6 rounds)    2,806 s         views (4)              406 s
  final               348 s
  views (4)           317 s
  sum               6,820 s         sum                  6,217 s

The remaining 2,799 s (47 min) of the run went to the new modules' cell synthesis and
the patched RTL's synthesis (their times are not printed), the pictures, and the two
sign-off runs side by side with the reports and the checks; the longest sign-off item
was ECO 1's ir, done at 1,983 s into its run. The nine hours once given for a make
signoff came from runs that shared the machine, and the four and a half hours estimated
from R19 to R21's parts came out at 4 h 24 min.

Verdicts
--------

From the run's log::

  SIGNOFF PASS rugao_demod: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS rugao_demod_eco1: 30 passed; not applicable: antenna, levels, faults, record

``--record`` wrote runs/signoff.csv again, and the file came out byte for byte as
committed by R21's make signoff: release 1.0 setup +6.136 ps, hold +10.009 ps, 129.76 mW; ECO 1 setup +3.156 ps, hold +10.009 ps,
130.56 mW, cells added 1,371, removed 0, resized 3, moved 19, nets rerouted 9,538,
151,426 placed cells, wire 686.3 mm.

The project's checks in the same run all passed: for release 1.0 the clock tree check
(clk_core skew 57.8 ps, clk_half 32.9, clk_qtr 31.2), cells, pilot loop, scan shift
through 16 chains, four-state runs of the RTL and the final netlist (19 control outputs
known from the end of reset, 502 cycles), and the timing models against flat timing
(check_model, three corners); for ECO 1 the clock tree check (57.9 / 32.8 / 31.5 ps),
both four-state runs, scan shift through 16 chains and the counter's unit bench (14
counts checked, 0 failures). A search of the log for "FAIL", "failed" and "error:"
finds 408 lines: 404 are the macro models' messages on unknown inputs during the
four-state runs, 4 are the checks' "0 failed" summaries; R21's sign-off log gives the
same count.

ECO 1's release run (``signoff run signoff/rugao_demod_eco1.toml --release``) was not
run again on this build; its SIGNOFF PASS is R21's, on 4d12c99.

Same result as R18 and R21
--------------------------

Every round printed the same figures as R18 (release 1.0: TT func +165.4 ps, FF func
hold +0.1 to +9.5 ps with 216 buffers, FF shift -3.7 to +10.0 ps with 48, SS func +6.1 ps)
and R21 (ECO 1: 1,055 cells spliced with 140 flops, TT func 73 slow clock pins, FF func -1.4
to +10.0 ps, FF shift +6.9 to +10.0 ps, SS func -13.4 to +3.2 ps, 0 router markers at the first attempt of every
routed round).
Compared with R21's build on R20's clone:

- the final databases of release 1.0 and of ECO 1 are byte for byte equal;
- the final GDS files have the same size and the same records except the library's
  and the structures' dates (BGNLIB and BGNSTR; read with a record-by-record compare
  outside the repository);
- the views in views/ and views/eco1/ equal the build's except the header line that
  ``make release-views`` adds.

So the pinned thread count repeats the build exactly from an empty folder.

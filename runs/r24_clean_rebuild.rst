R24: one make signoff from an empty build folder
================================================

R24 rebuilds the block from the committed files alone and compares the result with R23.
A clean clone of commit fc52264 with an empty build folder ran::

  make signoff NUM_CORES=12 SIGNOFF_JOBS=12 REPORT_CORES=2 SIGNOFF_ARGS=--record

It ended with exit status 0 after 11,329 s (3 h 9 min) and a peak of 26.7 GB, in the
ECO's FF shift round. The commits since R23's record (9110c4b) change the interface
specification, the bench (test=saturated's rst_half_n pulses, one unreachable line) and
the clock tree check's printout; no flow stage reads any of them. A CI dry run (770 s)
and ``scripts/report_ir_activity.tcl`` on R23's database (974 s, 2 threads) ran beside
synthesis and placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth
     - 337
     - 143,937 cells
   * - floorplan, pdn, scan
     - 17, 104, 13
     - core 291.60 x 145.80 um, die 295.92 x 150.12 um; 53.8% after scan
   * - place
     - 800
     - 54.3%; clk_core -94.0 ps before the tree (scan_en paths), as in R23
   * - cts, hold
     - 296, 99
     - hold stage: setup +59.0 ps, hold +9.1 ps on placement parasitics
   * - grt
     - 680
     -
   * - route
     - 1,664
     - 0 router markers, 0 antenna violations
   * - eco
     - 4,263
     - extraction 59 s; TT func 925 s (8 nets), TT shift 923 s (12 nets), FF func
       1,010 s (258 nets), FF shift 1,150 s, SS func 109 s, SS shift 87 s; every routed
       round 0 markers at its first attempt
   * - final
     - 410
     - setup +5.0 ps at SS; flow's drop 4.57% VDD, 4.32% VSS
   * - views
     - 69, 101, 98, 99
     - shift, SS, TT, FF

From the start to the pictures took 2 h 32 min (07:28:37 to 10:00:21); the sign-off
command with ``make reports checks`` beside it took 37 min (to 10:37:26).

Against R23
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Compared by
     - Result
   * - final DEF, final netlist, abstract, SS / TT / FF timing models
     - SHA-256
     - equal
   * - floorplan, pdn and scan databases
     - SHA-256
     - equal
   * - place and hold databases
     - every instance's name, master, location and orientation, and every net's
       terminals, dumped from each database and sorted
     - equal (the .odb files themselves differ)
   * - extracted SPEF
     - diff
     - only the ``*DATE`` line differs
   * - GDS
     - every record, the dates of BGNLIB and BGNSTR left out
     - 24,861,200 records each, 0 differ
   * - runs/signoff.csv, runs/routed.png, runs/units.png, views/
     - git status of the clone after the run
     - unchanged

The synthesized netlist's text differs from R23's (source paths); the databases made
from it are equal.

Sign-off
--------

::

  SIGNOFF PASS rugao_demod: 30 passed; not applicable: frozen, antenna, levels, record
  figures: ... synth_cells=1.4393e+05 die_area_um2=44424 core_area_um2=42515 cell_area_um2=19743
  wire_length_um=6.6309e+05 power_mw=130.07 period_ns=0.947 setup_slack_ns=0.004998
  hold_slack_ns=0.009278 ...

``make reports checks`` beside it passed: clock tree check 11 of 11 (insertion 312.6,
278.8 and 276.6 ps; skew 56.4, 28.0 and 52.5 ps within, 37.6 and 65.1 ps over the
exchanging pairs), cells (SLVT 1.5% of 150,706), pilot loop (41 core cycles, 11 clk_qtr
cycles), four-state runs of the RTL and the final netlist (19 control outputs known, 502
cycles), scan shift (16 chains of 1,038 flops, every bit out), the SATURATED counter's
unit bench, and the timing models against flat timing (PASS at each corner). The clock
tree check now names the earliest register of clk_qtr: u_pilot/partial[30] at 224.1 ps,
18.3 ps ahead of the next, hung by the tree builder from clknet_2_3_0_clk_qtr, a net one
level below the clk_qtr root that otherwise drives 12 tree buffers (R23's tree and
route databases), and left on the copy buffer when the TT ECO round split that net.

Beside the run
--------------

- ``signoff run signoff/rugao_demod.toml --only lock,design,bench,mutants,coverage -j 3``
  on the bench of fa9881d: 5 passed, bench 15 of 15, coverage 99.43% lines and 98.64%
  branches, mutants 90% and 85% (27 of 30, 17 of 20), as in R23.
- ``tests/unit/run_fft.sh``: FFT_W 11, 12, 13 and 14 PASS (FFT_W 11: 110 symbols checked,
  28,350 beats, 3 flushed, 0 errors).
- ``scripts/report_ir_activity.tcl`` on R23's final database, TT::

    ir_activity: activity default power 322.5 mW VDD 6.48% VSS 6.15%
    ir_activity: activity 0.05 power 70.4 mW VDD 0.99% VSS 0.79%
    ir_activity: activity 0.4 power 139.2 mW VDD 1.01% VSS 0.81%
    ir_activity: activity 1 power 257.1 mW VDD 1.05% VSS 0.83%
    ir_activity: activity 2 power 453.6 mW VDD 1.60% VSS 1.32%
    ir_activity: activity 4 power 846.8 mW VDD 3.14% VSS 2.60%

  The worst point at the default activity is in u_pilot, at 4 transitions per cycle at
  the register port's buffers on the north edge.
- CI dry runs with an empty HOME: on a clean clone of 6e72529, niced beside placement,
  passed in 770 s; on e61430a, on the idle machine after the run, in 637 s.

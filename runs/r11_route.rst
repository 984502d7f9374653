R11: first routed database of the 144,154-cell netlist
======================================================

``make route NUM_CORES=12`` from the placed database of commit 4a26118's netlist (144,154
cells after synthesis), through ``make cts``, ``make hold``, ``make grt`` and ``make
route`` on the flow of commit 9e03334.

Stages
------

::

  cts: 513.48 s, 2013784 kB      tree, SRAM pins, setup repair at SS
  hold: 249.48 s, 1850356 kB     2,350 endpoints, 4,167 hold buffers at FF
  grt: 947.94 s, 3648264 kB      pin access, global route, setup repair at SS
  route: 4674.56 s, 24549560 kB  detailed route, fill

The clock stage's tree at SS before repair (placement parasitics): clk_core 290.6 to
318.8 ps, skew 28.3 ps; clk_half 275.1 to 293.8 ps; clk_qtr 282.0 to 300.7 ps; 43.8 and
36.8 ps across clk_core and each divided clock. After its setup repair clk_core stood at
-9.7 ps (5 endpoints). At FF after the hold stage every pair of clocks had at least
+7.2 ps of hold.

Global route
------------

::

  M2             1020477        402639           39.46%             0 /  0 /  0
  M3             1336712        496020           37.11%             0 /  0 /  0
  M4             1052520        113211           10.76%             0 /  0 /  0
  M5              999491         53876            5.39%             0 /  0 /  0
  M6              631506         39178            6.20%             0 /  0 /  0
  M7              732214          1408            0.19%             0 /  0 /  0
  Total          5772920       1106332           19.16%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 884527 um

The repair on global-route parasitics started from -70.6 ps (178 endpoints, the worst at
a rate-buffer register's data input) and ended at -0.4 ps on one
endpoint (``grt/timing_global.rpt``).

Detailed route
--------------

Violations after each iteration: 50,537, 9,112, 7,551, 352, 9, 3, 3, 0. No router marker
and no antenna violation remained; 1,493,066 vias. The fill placed 636,008 filler cells.

The routed database, timed as sign-off times it
-----------------------------------------------

``flow/70_finish.tcl`` was run by hand on this routed database, without the ECO stage, in
a build folder of its own (3 threads, 942.6 s). Extracted at SS:

::

  clk_core  slow  registers  15801  insertion  255.8 to  294.1 ps, mean  271.5  skew  38.3 ps
  clk_half  slow  registers    201  insertion  237.1 to  272.5 ps, mean  261.6  skew  35.5 ps
  clk_qtr   slow  registers   1043  insertion  258.0 to  289.5 ps, mean  273.4  skew  31.6 ps
  clk_core and clk_half slow: skew  57.0 ps across both clocks
  clk_core and clk_qtr slow: skew  38.3 ps across both clocks

The stage's own report times the flow's view, in which scan_en has one core period, so
its setup figure (-386.8 ps) is the scan-enable tree's. The same database read in func
mode (scan_en held at 0) with the extracted SPEF at SS gave:

::

  tns max 0.00
  wns max 0.00
  u_eq/u_equalize_upper/ai_bi_low[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1138.63 1131.09    7.54 (MET)
  u_csr/csr_rdata[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 2069.66 1781.49  288.17 (MET)
  u_pilot/captured[341]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 3960.66 3669.35  291.31 (MET)

so clk_core meets setup by 7.5 ps, clk_half by 288.2 ps and clk_qtr by 291.3 ps. The
same read found 86 slew violations at SS: one data pin (``u_eq/control[0][5]$_DFF_P_/D``,
621 ps against 320) and scan-enable pins at about 436 ps. At FF (flow view) hold missed by
up to 30.0 ps on 185 clk_core endpoints. The flow's static drop estimate, with the STA's
default activity at SS, was 4.94% on VDD and 5.09% on VSS, against 2.06% and 2.18% after
placement; sign-off judges the drop at the workload's power at TT.

Next: ``make eco`` repairs hold at FF and, with this record, slew at SS by
``repair_design`` in its setup round.

R09: first global route of the full netlist
===========================================

``flow/60_global_route.tcl`` (8 threads) on R08c's hold-repaired database, by hand in a
build folder of its own. Pin access took about 14 minutes; global routing 40 s.

::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1020421        403636           39.56%             0 /  0 /  0
  M3             1336712        494702           37.01%             0 /  0 /  0
  M4             1052520        112028           10.64%             0 /  0 /  0
  M5              999491         52334            5.24%             0 /  0 /  0
  M6              631506         40768            6.46%             0 /  0 /  0
  M7              732214          1408            0.19%             0 /  0 /  0
  Total          5772864       1104876           19.14%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 883785 um

No overflow and no congested gcell; M2 and M3 carry most of the demand.

The setup repair on global-route parasitics then started from:

::

  [INFO RSZ-0094] Found 5547 endpoints with setup violations.
       0* | ... | -233.500 |   -36839.3 |  -510550.5 |   5547 | u_fft/g_stage\[2\].u_stage/g_w8.u_w8_lower/x_re\[0\]$_DFF_P_/SE

Diagnosis
---------

The worst endpoints are scan-enable pins. The flow's own view leaves scan_en free, with
no outside delay, timed on the functional clocks, so that repair buffers its 17,045
loads and fixes hold on the shift paths. Its buffer tree spans the die and needs more
than the 947 ps of a core period once the wires are routed, although scan_en changes only
between shift and capture, when scan_clk runs at 10 ns, and sign-off holds it at 0 in
func mode. The repair was stopped.

Fix: the clock tree, hold and global route stages read
``flow/constraints/rugao_demod_flow.sdc`` after the block's SDC. It gives scan_en four
periods of the capturing clock and moves its hold check to the launching edge. Sign-off
and the hand-off views do not read it. The placement stage keeps the one-period budget,
which it met (R06).

The first version of that file counted the hold multicycle on the launching clock. On the
next clock tree (``make cts`` on the 144,154-cell netlist) the slow corner's report then
gave clk_core to clk_qtr hold at -8,354.8 ps and clk_core to clk_half at -2,597.1 ps,
all on scan-enable paths: the setup check had moved four clk_qtr periods out and the hold
check only three clk_core periods back. Both commands now count periods of the capturing
clock (``-end``), and the hold stage was stopped before it repaired those paths.

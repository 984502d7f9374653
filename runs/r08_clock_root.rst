R08: clock root at the pin, SLVT tree, hold at the fast corner alone
====================================================================

Three clock-tree runs on the placed database of R06 (144,168-cell netlist, commit
7582844, ``make place`` repeated with the same figures: 144,987 cells, 55.0%
utilization). Each ran ``flow/50_cts.tcl`` by hand in a build folder of its own with 8
threads (6 for R08b); figures are from the stage's ``clock_tree.rpt`` at SS, before the
repair after the tree, with the tree's wire estimated on M5.

::

  R08a  SLVT BUFx12f tree, BUFx16f root, clusters of 30 sinks
  clk_core  slow  registers  15801  insertion  324.0 to  368.2 ps, mean  338.2  skew  44.2 ps
  clk_half  slow  registers    201  insertion  315.5 to  349.2 ps, mean  326.4  skew  33.7 ps
  clk_qtr   slow  registers   1043  insertion  317.5 to  330.9 ps, mean  325.1  skew  13.4 ps

  R08b  as R08a, with a BUFx16f inserted after the mux before the tree
  clk_core  slow  registers  15801  insertion   57.1 to  942.9 ps, mean  527.6  skew 885.8 ps

  R08c  as R08a, mux and divider gates at the clk_core pin, trunk buffer after the tree
  clk_core  slow  registers  15801  insertion  287.4 to  326.0 ps, mean  301.1  skew  38.6 ps
  clk_half  slow  registers    201  insertion  279.0 to  312.4 ps, mean  289.5  skew  33.4 ps
  clk_qtr   slow  registers   1043  insertion  281.2 to  296.1 ps, mean  288.7  skew  14.9 ps
  clk_core and clk_half slow: skew  47.0 ps across both clocks
  clk_core and clk_qtr slow: skew  44.8 ps across both clocks

Diagnosis
---------

R08a's clock path to its latest register (``clock_path.rpt``) showed where the time went:

::

     1   15.19   67.91   38.94   38.94 ^ clk_core (in)
     2   18.56  124.75   75.87  114.82 ^ u_clkrst/u_clkmux/_4_/Y (AO21x2_ASAP7_75t_L)
     1    2.61   16.65   31.17  145.99 ^ clkbuf_regs_0_clk_core/Y (BUFx16f_ASAP7_75t_SL)

The clock mux, an LVT AO21x2 that the placer had left away from the pin, drove 18.6 fF
of trunk wire to the tree's root buffers at the centre of the registers, with a 125 ps
slew. The tree itself (seven levels of about 25 ps) was not the cause.

R08b inserted the trunk buffer before the tree. The tree builder then took the buffer's
output for an ordinary net and built no tree for the 15,801 clk_core registers
(942.9 ps). R08c moves the mux (swapped to SLVT) and both divider gates to the clk_core
pin before the tree and inserts the buffer after it:

::

     1    2.44   27.98   26.81   65.84 ^ u_clkrst/u_clkmux/_4_/Y (AO21x2_ASAP7_75t_SL)
     2   18.57   18.40   24.49   90.33 ^ u_clkrst/u_clkmux/clk_root_drive1111/Y (BUFx16f_ASAP7_75t_SL)

Hold
----

The first repair after R08a ran with both corners in one session and found 3,219 hold
misses, the worst -143.7 ps at the rate buffer's read address
(``u_llrbuf/g_half[1].u_memory/u_macro/raddr_in[2]``, launched on clk_core, captured on
clk_half). The same path timed on the saved tree with the fast corner alone gave
-36.0 ps: with both corners loaded, the fast corner's clk_half took the slow latency up
to its gate (43.7 ps at the gate against 23.0 ps). That repair was stopped. The clock
stage now times the slow corner only and ``flow/55_hold.tcl`` repairs hold with the fast
corner alone.

On R08c the setup repair left clk_core at WNS -7.6 ps, TNS -160.9 ps, 31 endpoints after
legalization (slow corner, placement parasitics). The hold stage then found 2,206
endpoints, the worst -52.1 ps, and inserted 4,074 hold buffers (+1.3% area); every pair
of clocks then has at least +7.2 ps of hold at FF. The fast corner's tree:

::

  clk_core  fast  registers  15801  insertion  174.0 to  216.0 ps, mean  187.5  skew  42.1 ps
  clk_half  fast  registers    201  insertion  181.7 to  210.5 ps, mean  187.2  skew  28.8 ps
  clk_qtr   fast  registers   1043  insertion  158.8 to  178.4 ps, mean  168.2  skew  19.6 ps
  clk_core and clk_half fast: skew  42.1 ps across both clocks
  clk_core and clk_qtr fast: skew  57.2 ps across both clocks

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - R07
     - R08c
   * - clk_core insertion delay, SS
     - 350 ps
     - 407.6 ps
     - 326.0 ps
   * - Divided clocks, SS
     - 420 ps
     - 362.0, 374.2 ps
     - 312.4, 296.1 ps
   * - Skew within each clock, SS
     - 80 ps
     - 45.6, 26.6, 21.3 ps
     - 38.6, 33.4, 14.9 ps
   * - Skew across clk_core and a divided clock, SS
     - 80 ps
     - 72.2, 54.8 ps
     - 47.0, 44.8 ps

These are placement estimates; the routed figures come from the final database.

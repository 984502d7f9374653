R10: clock-pin slew at the typical corner
=========================================

Sign-off holds every register clock pin to 60 ps of slew at the typical corner. The
hold-repaired database of the 144,154-cell netlist (``make hold``) was read by hand with
the TT libraries and placement parasitics, the tree's wire on M5:

::

  TT clock pins 17054 worst slew 126.981789 at u_llrbuf/g_half[1].u_memory/u_macro/rclk, over 60 ps: 68
     30 clknet_leaf_175_clk_root_regs     (FFT stage-1 regfile clocks hung here)
     19 clknet_leaf_7_clk_half            (both rate-buffer read clocks, 39 and 48 um away)
     18 clknet_leaf_216_clk_root_regs     (u_eq/control registers, about 75 ps)
      1 clknet_leaf_178_clk_root_regs     (FFT stage-2 regfile clocks)

Diagnosis: the SRAM clock pins hung directly on the nearest leaf loaded it with the
macro pin and up to 48 um of wire, and clusters up to 60 um wide gave some leaves long
wires of their own.

Fix, tried on the same placed database with the tree stage stopped after the tree
(``flow_t``, 3 threads): each SRAM clock pin gets an SLVT BUFx12f of its own beside it,
driven from the nearest leaf, and leaf clusters are at most 40 um wide (30 sinks as
before). The tree before repair:

::

  clk_core  slow  registers  15801  insertion  290.6 to  318.8 ps, mean  301.7  skew  28.3 ps
  clk_half  slow  registers    201  insertion  275.1 to  293.8 ps, mean  286.9  skew  18.7 ps
  clk_qtr   slow  registers   1043  insertion  282.0 to  300.7 ps, mean  290.6  skew  18.6 ps
  clk_core and clk_half slow: skew  43.8 ps across both clocks
  clk_core and clk_qtr slow: skew  36.8 ps across both clocks
  TT clock pins 17054 worst slew 40.114834 at u_eq/control[0][41]$_DFF_P_/CLK, over 60 ps: 0

against 291.7 to 333.3 ps (skew 41.6 ps, 54.0 and 50.8 ps across) for the same netlist
before. Both changes went into ``flow/50_cts.tcl`` and ``flow/backend_settings.tcl``, and
the global route that had started on the older tree was stopped.

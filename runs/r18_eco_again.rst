R18: R17's routed database through the ECO again
=================================================

R18 takes R17's routed database (clone of 5c8b1b5 brought to later commits, stages from
the tree on built there, R16's clean-clone stages to placement) and runs the ECO stage
again from its extraction, then the final stage, the views and sign-off, all with 12
threads. Two changes of the ECO script made it run again:

- The SEQ views are read without the clock gate's arc condition ENA + !ENA * SE
  (5eb61ed). With the kit's views, OpenSTA passes no clock through a gate whose SE is
  held at 1, as test_mode holds it in shift mode, so R17's shift rounds never timed the
  registers of clk_half and clk_qtr, and sign-off found hold at -3.7 ps on six csr inputs
  there (R17 record).
- At TT, a macro clock pin that arrives more than 20 ps after the latest register clock
  pin of its clock is hung one tree level nearer the root (c535f57, 4e6085e). The tree
  stage hangs each macro clock pin through a buffer of its own from the nearest register
  leaf. The two LLR regfiles' read clocks came last on clk_half that way and set its
  skew at 80.8 ps against the specification's 80 in R17.

ECO
---

The rounds, each on the database of the round before and its fresh extraction
(build/flow/eco/eco_*.log)::

  eco: typical_func worst setup 165.3 ps, worst hold 9.0 ps (margin 5), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: macro clock pin u_llrbuf/g_half[0].u_memory/u_macro/rclk 39.3 ps after clk_half's latest register at 218.9 ps
  eco: macro clock pin u_llrbuf/g_half[1].u_memory/u_macro/rclk 36.9 ps after clk_half's latest register at 218.9 ps
  eco: u_llrbuf/g_half\[1\].u_memory/clkbuf_macro_u_llrbuf_g_half_1_u_memory_u_macro_rclk927 moved from clknet_leaf_4_clk_half to clknet_1_1__leaf_clk_half
  eco: u_llrbuf/g_half\[0\].u_memory/clkbuf_macro_u_llrbuf_g_half_0_u_memory_u_macro_rclk925 moved from clknet_leaf_4_clk_half to clknet_1_1__leaf_clk_half
  eco: typical_func routes 2 nets again
  eco: typical_func 0 router markers left (route_drc_typical_func.rpt)
  eco: fast_shift worst setup 850.4 ps, worst hold -3.7 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: fast_shift added 48 instances, 48 new, resized or moved
  eco: fast_shift 0 router markers left (route_drc_fast_shift.rpt)
  eco: fast_shift worst setup 850.4 ps, worst hold 10.0 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Repair
     - After
     - Time
   * - TT func
     - setup +165.3 ps, hold +9.0 ps (margin 5); two macro clock pins 39.3 and 36.9 ps
       after clk_half's latest register
     - two macro clock buffers moved one tree level up, 2 nets routed again
     - setup +165.4 ps, hold +9.0 ps, no macro clock pin late, 0 markers
     - 2,388 s
   * - TT shift
     - hold +5.3 ps (margin 5)
     - nothing to repair
     - unchanged
     - 146 s
   * - FF func
     - hold +0.1 ps (margin 10)
     - 216 hold buffers, 5,731 nets routed again (5,299 of nearby cells)
     - hold +9.5 ps, 0 markers
     - 2,395 s
   * - FF shift
     - hold -3.7 ps on the csr inputs (margin 10), now timed
     - 48 hold buffers, 817 nets routed again (721 of nearby cells)
     - hold +10.0 ps, 0 markers
     - 2,118 s
   * - SS func
     - setup +6.1 ps, hold +26.2 ps
     - nothing to repair
     - unchanged
     - 210 s
   * - SS shift
     - setup +751.4 ps, hold +26.2 ps
     - nothing to repair
     - unchanged
     - 163 s

The TT func round routed only the two clock nets whose terminals changed, and still took
40 minutes: the detailed router's pin access and its passes cover the whole block. The
ECO added 264 cells in all (R17: 221). No round found a slew, capacitance or clock-pin
slew miss.

``make check-clock-tree`` on the TT func round's database and extraction (SS, from the
clk_core port, macro clock pins included)::

  clk_half: 203 clock pins, insertion 250.2 to 283.1 ps, mean 275.8 ps
  PASS clk_half/skew: 32.9 ps, limit 80 ps

against 250.3 to 331.1 ps and 80.8 ps on R17's final database.

The tree stage itself still hangs each macro clock pin from its nearest register leaf;
the ECO corrects the two pins that this leaves late. Moving that rule into the tree
stage would rebuild every stage from the tree on, and was not done in this run.

Final database and views
------------------------

From the views stage, one corner a session, func mode as sign-off times it, register
paths only::

  setup clk_core  to clk_core  WNS      6.1 ps  (SS)
  hold  clk_core  to clk_core  WNS     10.0 ps  (FF)
  hold  clk_core  to clk_qtr   WNS     10.2 ps  (FF)
  hold  clk_half  to clk_core  WNS     10.1 ps  (FF)

The abstract is unchanged; the three timing models changed with the ECO's cells and are
committed (6e8f746).

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on 6e8f746 passed 29 checks and
failed slack on one item only: its pending row for hold in shift mode at FF had nothing
left to excuse (worst hold 10.0 ps). The project's checks beside it all passed, among
them the clock tree check (clk_half 32.9 ps, every clock and crossing within 80 ps), the
model check at SS, TT and FF, the scan shift through all 16 chains and the four-state
runs of the RTL and of the final netlist. Its record in runs/signoff.csv was undone by a
checkout in the build clone before it was committed; ``signoff run --only slack
--record`` on the same build wrote setup and hold slack again (f0c9803), and the other
figures stay those of R17's full run, which differ from R18's by under 0.1%.

With both pending rows removed (08a0dc9), ``signoff run signoff/rugao_demod.toml
--release`` on the same build, 12 jobs::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 406 s
  PASS  gatesim      22 of 22 items passed, 708 s
  PASS  lvs          7 of 7 items passed, 1048 s
  PASS  rtl          7 of 7 items passed, 1537 s
  PASS  drc          3 of 3 items passed, 1621 s
  PASS  slack        36 of 36 items passed, 2247 s
  PASS  ir           2 of 2 items passed, 3136 s
  PASS  routing      5 of 5 items passed, 4329 s
  PASS  faults       1 of 1 items passed, 58 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... cell_area_um2=19625 wire_length_um=6.5883e+05 power_mw=129.76 period_ns=0.947 setup_slack_ns=0.006136 hold_slack_ns=0.010009 timed_endpoints=67566 ...
  SIGNOFF PASS rugao_demod: 31 passed; not applicable: frozen, antenna, levels

The run took 72 minutes. Static drop 0.98% on VDD and 0.74% on VSS at 129.8 mW, drc
0 violations beside 92,053 markers of the stock rule classes.

``make reports`` on R18's final database (func mode; setup from SS, hold from FF, in ps)::

  setup clk_core  to clk_core  WNS      6.1      hold  clk_core  to clk_core  WNS     10.0
  setup clk_core  to clk_half  WNS    156.4      hold  clk_core  to clk_half  WNS     18.9
  setup clk_core  to clk_qtr   WNS    333.8      hold  clk_core  to clk_qtr   WNS     10.2
  setup clk_half  to clk_core  WNS     50.5      hold  clk_half  to clk_core  WNS     10.1
  setup clk_half  to clk_half  WNS    466.8      hold  clk_half  to clk_half  WNS     13.6
  setup clk_half  to clk_qtr   WNS   1695.5      hold  clk_half  to clk_qtr   WNS     15.8
  setup clk_qtr   to clk_core  WNS    382.3      hold  clk_qtr   to clk_core  WNS     10.9
  setup clk_qtr   to clk_half  WNS   1694.5      hold  clk_qtr   to clk_half  WNS     18.6
  setup clk_qtr   to clk_qtr   WNS   1234.3      hold  clk_qtr   to clk_qtr   WNS     11.4

  shift mode, scan_clk to scan_clk: hold +26.2 (SS), +16.6 (TT), +10.0 (FF)

  clk_core  slow  registers  15224  insertion  248.5 to  292.3 ps, mean  270.7  skew  43.8 ps
  clk_half  slow  registers    201  insertion  250.4 to  283.2 ps, mean  276.0  skew  32.9 ps
  clk_qtr   slow  registers   1043  insertion  251.5 to  282.7 ps, mean  267.7  skew  31.2 ps

The setup path of clk_half to clk_core fell from +49.5 to +50.5 ps and clk_half to
clk_half from +504.1 to +466.8 ps with the regfiles' earlier read clock; hold from the
regfiles' outputs stays above 13 ps at FF.

``make check-model`` on R18's models, model slack minus flat slack: setup -46.4 to +45.3 ps
at SS, -32.8 to +35.0 at TT, -25.4 to +28.9 at FF; hold +9.6 to +40.4, +6.7 to +30.2 and
+4.3 to +24.8 ps; PASS at every corner within its 50 ps tolerance.

Open
----

The tree stage's rule for macro clock pins is unchanged, and the ECO corrects it. The
electrical check's worst slew and load, and the clock-pin slew, were not read out of this
run (sign-off passed them; the ECO's TT rounds found no register clock pin over 55 ps).

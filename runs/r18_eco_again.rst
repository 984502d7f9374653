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

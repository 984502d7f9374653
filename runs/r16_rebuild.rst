R16: clean rebuild with the sized RTL, chains stitched along the tree and the ECO stage
=======================================================================================

R16 builds every stage from a fresh clone of ebd0d9f with an empty build folder and 12
threads in every stage. Nothing is reused from R14 or R15. It is the first run of the RTL
frozen at ed5c151 and of three flow changes. It reached the routed database with 0
router markers, and its ECO stage completed the first detailed route that an ECO has
finished on this block. It fails two sign-off checks, structure and equiv, because the
new chain stitching joined an old net to each scan output port (see Sign-off below). The
fix is in the hold stage (5c8b1b5), and R17 rebuilds from the tree stage on.

Changes
-------

- RTL (ed5c151). The rtl check on R15 paired 13 registers only through a ``[[retimed]]``
  entry, because synthesis dropped top bits that cannot change, and it found 672 netlist
  points that existed only because synthesis kept every register. The registers are now
  sized to the range of their values, with the derivation beside each, and bits that
  feed nothing and registers equal to another are gone. Synthesis keeps no register by
  force (78c7922), and sign-off has no ``[[retimed]]`` entry. Synthesis gives 143,142
  cells (R15: 148,660) and 16,468 flops (17,258).
- Hold stage (8c49c07). The chains are stitched again after the tree, leaf by leaf, so
  that chain neighbours share a leaf.
- ECO stage (43b5d9c). The chain is route, eco, final. The ECO extracts the routed
  database in a session of its own, then runs one round for each corner and mode on the
  previous round's parasitics.

RTL results
-----------

The bench passes its 14 items on the new RTL (latency 876 core cycles, spread 0, 2,016
LLRs a symbol in 256 cycles), and the unit benches of the FFT, back end, rate buffer and
control units pass. Coverage is 3 of 3 items.

The rtl check passes with no ``[[retimed]]`` entry (1,100 s on the synthesized netlist
of this commit, which equals R16's). 387 of 50,279 compare points rest on 20,000 random
cycles with no difference, and they are all arithmetic that synthesis restructures:

.. list-table::
   :header-rows: 1

   * - Registers
     - Points
     - Cause
   * - u_pilot: ds_hundredths, partial, operand, slope_data, error_held, phase_data
     - 150
     - the pilot loop's multiply-accumulate and divider datapath, mapped to adder trees
   * - u_eq: split complex multipliers of both rotators and both equalizers (the
       ``*_top``, ``*_mid``, ``*_low`` partial products, ai_br), slope products
     - 110
     - partial products of the split multipliers, mapped to adder trees
   * - u_fft: twiddle rotators of stages 3 and 6 (``*_sin_*``, ``*_cos_*``), W8 outputs
       y_re and y_im of stages 2, 5 and 8
     - 95
     - rotator partial products and the W8 multiply by 1/sqrt(2)
   * - u_demap: group_sum_d, read_sum, lower and upper metric
     - 28
     - adder trees of the quality sum and the metric subtractions
   * - u_symbuf: ram_lower_addr, port_lower
     - 4
     - the read-order table, mapped to logic

Mutants: 27 of 30 caught (survivors 10, 17 and 25, as R05 explains) and 17 of 20 in
control (survivors 90, 95 and 96). 90 and 95 are R13's. 96 is new: it inverts stage 8's
start as the enable of its tag register. The original loads the tag at stage 8's start,
and the mutant on every other cycle. Stage 7 loads the same tag a few cycles before
stage 8 starts, and symbols are at least 256 cycles apart, so the mutant's register
holds that tag from two cycles after stage 7's start. The only reader takes it with stage
8's output start, three cycles after stage 8's start, and sees the same tag in both. No
port sequence can tell them apart, so no test can catch it. In R15 the same line also
loaded the scaled-stage count, whose use made the enable observable.

Hold
----

Chains. The hold stage stitched the 16,468 flops again along 696 clock leaves, with 712
leaf changes along the chains (R15 kept placement's order). On the same tree the hold
repair at FF then needed 4,050 buffers at 10 ps of margin and 11,585 at 20 ps, 15,635 in
all (R15: 6,669 and 13,293, 19,962). Endpoints under the margin before each round: 967
and 12,792 (R15: 2,876 and 14,396).

The buffers by the worst endpoint each feeds (``scripts/report_hold_buffers.tcl`` on
the hold database, FF, the repair stages' view)::

  class          round 1   round 2    total   area_um2
  scan_input         107    10,181   10,288     750.00
  delay_line_d       224       872    1,096      79.90
  flop_d             143        72      215      15.67
  macro_input      2,549       173    2,722     198.43
  other            1,027       287    1,314      95.79
  all              4,050    11,585   15,635   1,139.79

By clock pair, 12,604 buffers serve clk_core to clk_core, 453 clk_qtr to clk_qtr, 380
clk_core to clk_qtr (358 of them delay-line flops of the pilot capture), and 561 feed
clk_core endpoints whose driver is a gate or a port rather than a flop (438 of them
macro inputs).

Scan inputs at the second round's 20 ps margin are two thirds of all hold buffers. The
margin is meant to cover the change from placement parasitics to extracted ones. That
change was measured pin by pin (``scripts/report_hold_slack.tcl`` on the hold database
with the placement estimate and on the routed database with its extraction, FF, the same
constraints; ``scripts/compare_hold_slack.py``), over the pins under 40 ps at placement:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Pins
     - 1%
     - 5%
     - Median
     - Worse by over 5 / 10 / 15 ps
   * - Scan inputs
     - 16,373
     - -4.3 ps
     - -2.1 ps
     - -0.5 ps
     - 102 / 9 / 4
   * - Data inputs
     - 7,297
     - -7.0 ps
     - -4.3 ps
     - -0.4 ps
     - 232 / 14 / 1

So a 10 ps margin covers all but about 25 pins, which the ECO's FF rounds repair on
extracted parasitics. The hold stage run again on R16's tree database with one round at
10 ps (a trial outside the chain) inserted 4,050 buffers and left every clock pair at
+7.1 ps or more on placement parasitics. R16 itself keeps the 20 ps round, which was set
before the measurement; taking it out is the next change to the flow, and it needs a
rebuild from the hold stage on.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 680
     - 143,142 cells, 16,468 flops
   * - floorplan, grid, scan
     - 32, 210, 36
     - core 289.44 x 144.72 um, die 293.76 x 149.04 um (43,782 um2); 54.3% after scan
   * - placement
     - 1,627
     - clk_core -41.8 ps at SS on ideal clocks before the tree; 54.8%
   * - tree
     - 607
     - insertion at SS 289.3 to 323.9 ps (clk_core), skew 34.6 ps
   * - hold
     - 629
     - 15,635 hold buffers; every pair +15.1 ps or more at FF on placement parasitics
   * - global route
     - 2,018
     - 0 congested gcells, 908.9 mm of guides; setup at SS -2.6 ps on 8 endpoints,
       hold at SS +22.2 ps or more
   * - detailed route
     - 4,472 (24.2 GB)
     - 45,853 violations after the first pass, 0 after the last; 0 markers, 0 antenna
       violations; 669.4 mm of wire, 1,549,904 vias

Sign-off before the ECO
-----------------------

``signoff run --only size,structure,crossings,equiv`` on the routed database (a trial
folder with ``-D final``), while the ECO ran::

  PASS  size         2 of 2 items passed, 93 s
  FAIL  structure    6 of 7 items passed, 118 s
          fail drivers: 15 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 10 more
  PASS  crossings    3 of 3 items passed, 248 s
  FAIL  equiv        4 of 6 items passed, 356 s
          fail registers: 12 of 16469 registers' next states differ from the synthesised netlist: u_demap.g_quantize[5].u_quantize.llr[0], u_fft.g_stage[3].u_stage.g_twiddle.u_rotator_upper.out_im[0], ...
          fail macros: 1 of 889 macro inputs differ from the synthesised netlist: u_llrbuf.g_half[0].u_memory.u_macro/wdata_in[31]

Cause. The hold stage moves each scan_out port to the new last flop of its chain. The
port's old net keeps the port's name and still joins the old last flop to its functional
loads, and the netlist that sign-off reads joins a net of the port's name to the port. So
15 ports got two drivers, and the functional loads of the old last flops read the port.
The same stitching also left buffers from placement's repair without a load (RSZ-0104 in
the global-route log names 17 of them).

Fix (5c8b1b5). The old net is renamed, and buffers and inverters without a load are
removed after stitching. R16's databases keep the fault, so R16 is not signed off.

ECO
---

The ECO stage ran on R16's routed database while the fault above was found, and it is
the first ECO that finished a detailed route on this block. Each round is a session of
its own on the previous round's extraction, with the constraints of its mode as sign-off
reads them. Hold slack of the round's own corner and mode, worst of all clock pairs:

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Repair
     - After
     - Time
   * - extraction of the routed database
     -
     -
     -
     - 194 s
   * - TT, func (margin 5 ps)
     - +0.9 ps
     - 1 cell, 2 nets routed again, 0 markers
     - +13.3 ps
     - 2,329 s
   * - TT, shift (margin 5 ps)
     - +9.6 ps
     - nothing to repair, database copied
     - +9.6 ps
     - 215 s
   * - FF, func (margin 10 ps)
     - +2.2 ps (clk_core to clk_core)
     - 4 hold buffers, 8 nets routed again, 0 markers, 0 antenna violations
     - +10.4 ps (every pair +10.4 or more)
     - 3,327 s (beside R17's stages)
   * - FF, shift (margin 10 ps)
     - +10.5 ps
     - nothing to repair, database copied
     - +10.5 ps
     - 220 s
   * - SS, func (setup margin 0, hold margin 5 ps)
     - setup +5.3 ps, hold +28.4 ps
     - nothing to repair, database copied
     - same
     - 226 s
   * - SS, shift
     - setup +752.3 ps, hold +23.4 ps
     - nothing to repair, database copied
     - same
     - 183 s

Setup stayed at +163.6 ps (TT) and +232.0 ps (FF), and no round found a slew,
capacitance or clock-pin slew violation. Before the ECO, ``make reports`` on the routed
database had shift-mode hold at FF at -8.3 ps on two scan paths, and the FF shift round
found +10.5 ps after the earlier rounds' five cells. Which of them raised the two paths
was not traced. A round that routes
takes 35 to 55 minutes, most of it the router's pin access and first pass over the whole
block, however few nets changed, and a round with nothing to repair about 4 minutes.
R16's databases cannot be signed off, so R17 repeats the stage.

R17: chain stitching fixed, one hold round at 10 ps
===================================================

R17 takes R16's synthesis, floorplan, grid, scan and placement databases, whose inputs
did not change, and builds again from the tree stage on a fresh clone of 5c8b1b5, with
12 threads in every stage. The tree stage reran only because the hold margin lives in
the settings that it reads too, and it gave R16's tree exactly (the same insertion,
skew and slack in every line of its report). Detailed routing and the ECO ran after the
clone was brought to later commits, which changed no input of the stages before them.

Changes
-------

- The hold stage renames each scan port's old net after stitching the chains again,
  and removes the buffers and inverters that the old chains leave without a load. It
  removed 161.
- One hold repair round at FF, at 10 ps of margin (R16: 10 ps, then 20 ps). The margin
  follows the change from placement to extracted parasitics that R16 measured (see its
  record).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R17
   * - Hold buffers
     - 15,635 (4,050 + 11,585)
     - 4,051
   * - Hold stage time
     - 629 s
     - 230 s
   * - Worst hold at FF after the hold stage, placement parasitics
     - +15.1 ps
     - +7.1 ps (clk_core to clk_qtr), +9.3 ps clk_core to clk_core
   * - Design area after the hold stage
     - 24,441 um2 after global route
     - 23,513 um2 (23,581 after global route)
   * - Global route
     - 0 congested gcells, 908.9 mm of guides
     - 0 congested gcells, 888.6 mm of guides
   * - Setup at SS after global route
     - -2.6 ps on 8 endpoints
     - -1.2 ps on 7 endpoints
   * - Hold at SS after global route
     - +22.2 ps or more
     - +17.8 ps or more
   * - Global route stage time
     - 2,018 s
     - 2,442 s (beside R16's ECO)

``signoff run --only structure,equiv`` on R17's hold database, where R16's routed
database failed both::

  PASS  structure    7 of 7 items passed, 168 s
  PASS  equiv        6 of 6 items passed, 267 s

``tests/scan/run.sh`` on the same database shifted all 16 chains (15 of 1,030 flops and
one of 1,018), every bit out: ``scan: PASS (16 chains, every bit out)``.

Hold buffers by class
---------------------

``scripts/report_hold_buffers.tcl`` on R17's hold database (FF, the repair stages' view,
placement parasitics), against R16's two rounds::

  class          R16 round 1   R16 round 2   R16 total   R17 (one round)   R17 area_um2
  scan_input             107        10,181      10,288               108           7.87
  delay_line_d           224           872       1,096               224          16.33
  flop_d                 143            72         215               143          10.42
  macro_input          2,549           173       2,722             2,549         185.82
  other                1,027           287       1,314             1,027          74.87
  all                  4,050        11,585      15,635             4,051         295.32

R17's one round places the same buffers as R16's first, and the second round's 20 ps
margin, which mostly served scan inputs, is gone. By clock pair, 2,365 buffers serve
clk_core to clk_core, 136 clk_core to clk_qtr (124 of them delay-line flops of the pilot
capture), and 411 feed clk_core endpoints whose driver is a gate or a port (330 of them
macro inputs).

Macro inputs now take 63% of the hold buffers, and they limit a further cut. The SRAM
views ask for 50 ps of hold at every input pin, at every slew and at every corner, since
they are typical-only views with flat tables. A flop that drives a macro input directly
gives about 20 to 30 ps at FF, so each of the 889 macro inputs needs two or three
buffers (2,549 in all). Fewer buffers there would need a real SRAM view with its own
hold times, not a flow change. Of the 1,027 buffers under "other", which drive a gate
input rather than a timing endpoint, 1,004 lie inside the rate buffer's two write queues
(u_llrbuf); where their paths end was not traced.

Detailed routing
----------------

Detailed routing took 4,164 s with 12 threads and 24.2 GB and left 0 router markers and
0 antenna violations (R16: 4,472 s).

ECO
---

The ECO stage extracts once and repairs in six rounds. On R17's routed database the
typical rounds had nothing to repair::

  eco: typical_func worst setup 165.3 ps, worst hold 9.0 ps (margin 5), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: typical_shift worst setup 816.2 ps, worst hold 7.5 ps (margin 5), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps

The FF func round found hold at +0.1 ps (clk_core to clk_qtr) and +0.2 ps (clk_core to
clk_core), under its 10 ps margin, and placed 217 hold buffers on 216 endpoints::

  eco: fast_func worst setup 231.9 ps, worst hold 0.1 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: fast_func added 217 instances, 217 new, resized or moved
  eco: fast_func routes 434 nets again

Its detailed route stopped twice on a pin without access point, each time at a flop of
the pilot capture beside a new buffer::

  [ERROR DRT-1231] Pin u_pilot/captured\[49\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_pilot/captured\[249\]$_DFF_P_/D does not have access point

The third attempt ran to the end and left 38 markers (25 shorts, 6 end-of-line keep-outs,
3 metal spacing, 2 end-of-line spacing, 2 cut spacing), most of them between new nets
and the pins of the capture flops, so the stage failed after 4,567 s.

A free site on either side of each new or changed cell (35eb291) did not change that: the
second try placed the same 217 buffers, and after 9 minutes and 22 markers in its second
pass the router stopped on the same scan enable pin of ``u_pilot/captured[49]``. Each
pin that stopped the router was on a routed net of a flop near a new buffer, and each
such net routed once its wires were gone. The round now also destroys the wires of every
signal net on the cells within 1 um of a new or changed cell and routes them again from
their old guides (16e33fb), and R17's ECO ran a third time from its first round.

With that, the third try routed clean in 1,776 s (the detailed route converged from 5,650
violations after its first pass to 0 in its later passes) and raised FF func hold from
+0.1 to +9.4 ps::

  eco: fast_func routes 5356 nets of nearby cells again
  eco: fast_func routes 5790 nets again
  eco: fast_func 0 router markers left (route_drc_fast_func.rpt)
  eco: fast_func 0 antenna violations
  eco: fast_func worst setup 231.9 ps, worst hold 9.4 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps

The other rounds, each on the database of the round before and its fresh extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Repair
     - After
     - Time
   * - TT func
     - setup +165.3 ps, hold +9.0 ps (margin 5)
     - nothing to repair
     - unchanged
     - 144 s
   * - TT shift
     - hold +7.5 ps (margin 5)
     - nothing to repair
     - unchanged
     - 145 s
   * - FF func
     - hold +0.1 ps (margin 10)
     - 217 hold buffers, 5,790 nets routed again
     - hold +9.4 ps, 0 markers
     - 1,776 s
   * - FF shift
     - hold +7.0 ps (margin 10)
     - 4 hold buffers, 153 nets routed again (145 of nearby cells)
     - hold +10.0 ps, 0 markers
     - 1,552 s
   * - SS func
     - setup +6.1 ps (clk_core to clk_core), hold +26.0 ps
     - nothing to repair
     - unchanged
     - 139 s
   * - SS shift
     - setup +751.4 ps, hold +27.2 ps
     - nothing to repair
     - unchanged
     - 109 s

No round found a slew, capacitance or clock-pin slew miss. A round that routes takes
about 25 to 30 minutes however small its change, most of it the router's pin access and
passes over the whole block.

Final database and views
------------------------

The first final database of R17 held none of the ECO's cells: the final stage depended
on the ECO's database in make but read the routed one. The fast model's session showed
it, with FF func hold at +0.1 ps from clk_core to clk_qtr, the figure from before the
ECO's FF func round. The stage now reads the ECO's database (380d35e), and the views
then agree with the ECO's last figures. From the views stage, one corner a session, on
the final database and its extraction, func mode as sign-off times it::

  setup clk_core  to clk_core  WNS      6.1 ps  (SS)
  hold  clk_core  to clk_qtr   WNS      9.4 ps  (FF)
  hold  clk_core  to clk_core  WNS     10.0 ps  (FF)
  clk_core  slow  registers  15224  insertion  229.3 to  273.0 ps, mean  251.5  skew  43.7 ps
  clk_core  fast  registers  15224  insertion  151.3 to  193.4 ps, mean  170.0  skew  42.1 ps
  clk_core and clk_half fast: skew  47.3 ps across both clocks

The final stage took about 15 minutes and each model about 3 minutes with 12 threads.
The abstract and the three models are committed under ``views`` (df5905b), generated
by ``make views`` and copied by ``make release-views``.

The integrator check (``make check-model``) timed the 601 port paths of each model in a
top that holds one instance of the block, with the port budgets of the specification,
against flat timing of the final database and its extraction in the same corner. It
passed at every corner within its 50 ps tolerance. Model slack minus flat slack:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (302 paths)
     - Hold (299 paths)
   * - SS
     - -46.2 to +45.2 ps
     - +8.6 to +40.3 ps
   * - TT
     - -33.0 to +35.1 ps
     - +6.0 to +30.4 ps
   * - FF
     - -25.5 to +29.0 ps
     - +4.2 to +25.0 ps

The model holds no on-chip variation inside the block and no clock reconvergence credit,
so its hold slack at the ports is 4 to 40 ps better than flat timing. A top that relies
on the models must keep that much hold margin at the block's ports or time them flat.
``make check-model-fault`` drops llr_tvalid's arc from the slow model and fails, as it
must (run on R16's final database).

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on df5905b, with the committed views
and R17's final database::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  structure    7 of 7 items passed, 112 s
  PASS  equiv        6 of 6 items passed, 331 s
  PASS  gatesim      22 of 22 items passed, 606 s
  PASS  lvs          7 of 7 items passed, 1523 s
  PASS  crossings    3 of 3 items passed, 1594 s
  PASS  electrical   13 of 13 items passed, 1857 s
  FAIL  slack        35 of 36 items passed, 1864 s
          fail hold/shift/FF: -0.003683 ns (at least 0), csr_araddr[3] to u_csr/ar_addr_in[1]$_DFF_P_/D; 6 of 33579 endpoints miss, by 0.01471 ns in all
  PASS  ir           2 of 2 items passed, 1949 s
  PASS  clocks       16 of 16 items passed, 2524 s
  PASS  routing      5 of 5 items passed, 3604 s
  SIGNOFF FAIL rugao_demod (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, record

The run took 60 minutes with 12 jobs. Its figures, which ``--record`` wrote to
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func
     - +6.1 ps
     - +165.6 ps
     - +231.7 ps
   * - Hold, func
     - +26.0 ps
     - +16.4 ps
     - +9.4 ps
   * - Setup, shift
     - +751.4 ps
     - +816.2 ps
     - +850.4 ps
   * - Hold, shift
     - +16.0 ps
     - +5.3 ps
     - -3.7 ps

Worst slack of each clock pair in func mode: setup at SS from the final stage (port
budgets included), hold at FF from the views stage's fast session (register paths only,
since the models are written without port delays), both on the final database and its
extraction::

  setup clk_core  to clk_core  WNS      6.1 ps      hold  clk_core  to clk_core  WNS     10.0 ps
  setup clk_core  to clk_half  WNS    160.6 ps      hold  clk_core  to clk_half  WNS     18.8 ps
  setup clk_core  to clk_qtr   WNS    332.9 ps      hold  clk_core  to clk_qtr   WNS      9.4 ps
  setup clk_half  to clk_core  WNS     49.5 ps      hold  clk_half  to clk_core  WNS     10.3 ps
  setup clk_half  to clk_half  WNS    504.1 ps      hold  clk_half  to clk_half  WNS     10.4 ps
  setup clk_half  to clk_qtr   WNS   1695.5 ps      hold  clk_half  to clk_qtr   WNS     15.8 ps
  setup clk_qtr   to clk_core  WNS    382.2 ps      hold  clk_qtr   to clk_core  WNS     11.1 ps
  setup clk_qtr   to clk_half  WNS   1696.0 ps      hold  clk_qtr   to clk_half  WNS     18.2 ps
  setup clk_qtr   to clk_qtr   WNS   1234.1 ps      hold  clk_qtr   to clk_qtr   WNS     11.4 ps

The worst setup path runs from ``u_fft/g_stage[3].u_stage/u_butterfly/sum_im[5]`` to
``u_fft/g_stage[3].u_stage/g_twiddle.u_rotator_upper/im_cos_low[14]`` (the stage 3
twiddle rotator), and the worst hold path of the run is the shift-mode port path above.

Power at the workload's activity is 129.8 mW (macros 64.4 mW, clock 13.3 mW, leakage
1.3 mW), static drop 0.98% on VDD and 0.74% on VSS, 658.6 mm of wire with 1,494,464
vias, drc 0 violations beside 92,081 markers of the stock rule classes, clock-pin slew
43.5 ps at TT and port-register skew 17.7 ps at most.

Setup is met in both modes at every corner (func SS +6.1 ps, u_fft stage 3 rotator).
The six hold misses are csr address inputs, timed in shift mode against the mean
scan_clk arrival (171.6 ps at FF) and captured by u_csr registers on a clk_half leaf
(201.2 ps). The ECO's FF shift round had measured +10.0 ps over every endpoint. The
difference is the clock gate: ASAP7's ICG passes its clock only under the condition
ENA + !ENA * SE, and OpenSTA passes no edge through a gate whose SE is held at 1, as
test_mode holds it in shift mode. In the ECO's shift rounds every register of clk_half
and clk_qtr was therefore untimed. Sign-off reads the SEQ views with that condition
removed. An openroad session on R17's final database with sign-off's FF parasitics gave
+10.01 ps with the kit's views and -3.68 ps with copies without the condition. The ECO
now reads such copies (5eb61ed), and R17's ECO runs again.

The project's clock tree check failed beside it on clk_half::

  clk_half: 203 clock pins, insertion 250.3 to 331.1 ps, mean 274.5 ps
  FAIL clk_half/skew: 80.8 ps, limit 80 ps

It counts the clock pins of the two rate-buffer regfile macros, which hang on a
register leaf through a buffer each and come last. Over the registers alone the views
stage gives 33.9 ps at SS. Both misses stand in ``signoff/pending``.

Reports
-------

``make reports`` on R17's final database and its extraction (d33e304's report script,
which reads the SEQ views as sign-off does) gave every mode and corner's worst slack as
sign-off's slack check did (func FF hold +9.4 ps, shift SS/TT/FF hold +16.0, +5.2 and
-3.7 ps)::

  rugao_demod timing, shift mode, fast corner (FF)
  setup scan_clk  to scan_clk  WNS   5754.3 ps  TNS        0.0 ps  failing 0
  hold  scan_clk  to scan_clk  WNS     -3.7 ps  TNS      -14.7 ps  failing 6

  rugao_demod clock tree, func mode, slow corner (SS)
  clk_core  slow  registers  15224  insertion  248.4 to  292.1 ps, mean  270.6  skew  43.7 ps
  clk_half  slow  registers    201  insertion  250.3 to  284.2 ps, mean  274.0  skew  33.9 ps
  clk_qtr   slow  registers   1043  insertion  251.5 to  282.6 ps, mean  267.7  skew  31.0 ps

  Modulation  Symbols    Min    Max  Spread
  SQPSK            20    876    876       0
  QPSK             68    876    876       0
  16-QAM           71    876    876       0
  64-QAM          100    876    876       0
  Clock        Cycles  Limit
  clk_core         41      -
  clk_qtr          11     12

The clock figures count the SDC's BUFx4 driver at the clk_core pin, about 19 ps more
than the views stage's figures, which are written without it.

Open
----

R17's ECO ran again with the views that time the clock gates in shift mode and with the
macro clock re-hang; that run, its final database, views and sign-off are R18 (see its
record). R17's figures above stand as measured on R17's final database.
The project's checks on R17's final database: cells and pilot loop passed, the
four-state runs of the RTL and of the final netlist passed, the scan shift of all 16
chains passed, the model check passed, and the clock tree check failed as above.

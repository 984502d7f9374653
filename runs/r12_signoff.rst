R12: first sign-off run on the routed database
==============================================

``signoff run signoff/rugao_demod.toml -D final=build/flow_nf/final -j 3`` on commit
f85ffb0's configuration. The final folder was made by ``flow/70_finish.tcl`` from R11's
routed database in a build folder of its own (the ECO stage had not been taken out of the
chain yet), with its GDS streamed by the same command as ``make final``; ``make final``
then rebuilt ``build/flow/final`` from the same routed database with the same clock-tree
figures. The run started at 15:44 and had not ended when this record was written; the
checks below are those it had judged.

Timing ECO
----------

``make eco`` ran its hold round first. At FF it found 268 endpoints (worst -30.0 ps),
inserted buffers and resized cells (202 instances, +0.1% area), and legalized them. The
session extracted the routed wires but never read them into the timer (found in R13), so
these figures are not those of the extracted database; sign-off found 2 endpoints at FF. The incremental global route ended with congestion
(``GRT-0116`` without ``-allow_congestion``; with it, ``GRT-0115``) and the detailed router
then reported 19,869 ``pin not visited`` errors and stopped (1,628.9 s, 29.9 GB). The ECO
is out of the chain to the final database until this is understood.

Checks judged
-------------

::

  PASS  lock, size, design, bench, coverage
  PASS  equiv, grid, lvs, placement, power, ir, macros, antenna,
        corners, parasitics, gatesim                               (each failed only on its stale pending row)
  OPEN  slack        setup met everywhere; hold -8.9 ps worst, 1 to 4 endpoints per view
  OPEN  electrical   85 / 77 / 106 pins over 320 ps slew at SS / TT / FF; 8 scan ports unbuffered
  N/A   rebuilt, frozen
  OPEN  structure    constant outputs csr_bresp[0], csr_rresp[0]; 26 unread inputs
  OPEN  crossings    shift-mode [[crossing]] entry matched nothing (shift mode is not searched)
  OPEN  rtl          2 of 187 outputs, 1,378 of 16,290 registers, 268 of 889 macro inputs differ

Figures read from the logs: static drop at TT with the workload's power, fed over the 27
M9 pin shapes of each net, 1.00% on VDD (6.99 mV) and 0.74% on VSS; LVS traced the GDS's
metal to the cells' pins (the kit has no LVS deck) with the four SRAM masters as black
boxes; ASAP7 has no antenna rules.

The project's own checks on ``build/flow/final`` (``make checks``):

::

  PASS slvt: 0.0% of 144145 cells, limit 35.0%                       (scan database)
  PASS utilization: 54.0% (cells 19159 um2, macros 3792 um2, taps 184 um2, core 42515 um2)
  PASS slvt: 0.7% of 149845 cells, limit 35.0%                       (final database)
  PASS clk_core/insertion: 309.6 ps, limit 350 ps
  PASS clk_core/skew: 53.9 ps, limit 80 ps
  PASS clk_half/insertion: 305.1 ps, limit 420 ps
  PASS clk_half/skew: 68.1 ps, limit 80 ps
  PASS clk_qtr/insertion: 289.5 ps, limit 420 ps
  PASS clk_qtr/skew: 31.6 ps, limit 80 ps
  PASS clk_core/clk_half/skew: 46.5 ps over 1006 pairs, limit 80 ps
  PASS clk_core/clk_qtr/skew: 29.9 ps over 2003 pairs, limit 80 ps
  pilot_loop: 6 symbols, 41 core cycles, 11 clk_qtr cycles each, limit 12 clk_qtr cycles
  xprop: PASS (502 cycles, 19 control outputs known from the end of reset)   (final netlist)
  scan: 17045 of 17045 scan flops on the chains
  scan: chain 15: 1055 flops,     inverting, 1094 bits out, 0 wrong
  scan: PASS (16 chains, every bit out)                                      (final database)

The clock-tree check reads the final database with its SPEF at SS and counts from the
clk_core port to every register clock pin; the final stage's own report, which leaves the
SRAM pins and the exchanging pairs out, gives clk_core 255.8 to 294.1 ps.

Complete run on build/flow/final
--------------------------------

``signoff run signoff/rugao_demod.toml -j 4 --record`` on ``build/flow/final`` (the same
routed database, rebuilt by ``make final``) ran every check to its end in 1 h 37 min and
wrote ``runs/signoff.csv``. Its verdict::

  SIGNOFF FAIL rugao_demod (not signed off): 16 passed; failed: structure, crossings,
  routing, drc, sdc, constrained, exceptions, goals, faults, record; open: rtl, slack,
  clocks, electrical

Each failed check failed only on its stale pending row ("nothing fails under the pending
row"), and those rows are gone. DRC ran the deck on 96 of the die's 480 windows; its
89,462 markers lie in the 17 rules that stock blocks break too. Mutants caught 27 of 30
and 16 of 20 in control logic. The slack and electrical figures equal the first run's.
One class is new:

::

  OPEN  clocks  fail slew/func/TT: 68.834 ps (at most 60),
                u_fft/g_stage[5].u_stage/g_w8.u_w8_lower/y_re[19]$_DFF_P_/CLK; 33 of 17045 pins over

The pins over the limit sit on three leaf nets of 30 sinks each. Read at TT with the
final SPEF, their drivers switch in 15 to 19 ps and the sinks see up to 68.8 ps, so the
routed wire of a leaf spread over 27 x 9 um (clkbuf_leaf_90), 33 x 6 um (clkbuf_leaf_516)
and 21 x 27 um (clkbuf_leaf_13_clk_qtr) sets the slew. The 40 ps figure before routing
(R10) came from placement parasitics.

The rtl check left its random runs out, because points stayed open that only its name
pairing explains. Its notes list 614 RTL and 838 netlist registers without a partner.
Synthesis packs pairs of words of the FFT's stage 4 and 5 delay lines into wider words,
so a netlist flop named ``line[k][b]`` holds RTL word 2k for b below 24 and word 2k+1
above, and it merges registers that always hold the same value (csr_awready with
csr_wready, the equalizer's operand registers with the sample registers they copy). The
differing outputs, register next states and macro inputs all differ only through those
registers; equiv and gatesim pass on the same netlist.

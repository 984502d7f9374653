R23: new run of the RTL with SATURATED and the closing beat after a clk_half reset
===================================================================================

R23 lays the block out again from synthesis. Its RTL carries ECO 1 (the SATURATED
register, which release 1.1 had spliced into release 1.0's database) and a repair of the
LLR buffer, and its bench requires the closing beat after a clk_half reset. Every stage
took 12 threads on the 15-core machine, with the sign-off command's RTL checks and a
helper's short bench runs beside synthesis and placement.

Cause and fix
-------------

A clk_half reset that cut a codeword left no closing beat. ``demod_llrbuf`` reset
codeword_open and close_pending with ``rst_core || rst_half``, so the reset erased the
record of the open codeword, and the flush that the reset raises in the ingress reached a
buffer that was still in reset. The decoder then saw the cut codeword's beats run on into
the next packet's (24 + 42 beats between two llr_tlast pulses in the reported QPSK case).
The record now resets with rst_core alone. A clk_half reset clears codeword_open and sets
close_pending when a codeword is open or a close is owed, issued or staged for the port,
and the close is issued once the buffer has left reset (commit 2f2785e).

The bench could not see it: its packet check skipped the closing-beat rule for packets
cut by rst_half_n. The exemption is gone, a data beat that leaves while an earlier
packet owes a closing beat fails, and test=reset_half cuts codewords with rst_half_n in
the reported case, between the halves of an SQPSK codeword, over 13 offsets after a MAC
abort and after a gap, and across a codeword boundary (commit 5cdca73).

.. list-table:: test=reset_half and test=saturated
   :header-rows: 1

   * - LLR buffer
     - reset_half
     - saturated
   * - Before the repair (scratch copy)
     - BENCH FAIL, 46 failures
     - BENCH FAIL, 36 failures
   * - Repaired (commit 2f2785e)
     - BENCH PASS, 63,970 cycles
     - BENCH PASS, 80,960 cycles

A failing line before the repair::

  FAIL: cycle 4831: packet 4 (tag 0, modulation 1, N 1) beat 0 left at edge 4832 before
  the closing beat of packet 3 (tag 0, modulation 1, N 1), cut after 25 beats

The check that no closing beat comes at a codeword boundary cannot fail on this fault,
which drops closes. It was seen to fail on a scratch LLR buffer that closes on every
clk_half reset.

First ECO stage
---------------

The first ECO stage stopped in its FF func round. Its 129 hold buffers took the reroute
to 4,915 nets, 4,657 of them nets of cells within 1 um of a change, and the detailed
route ended with 169 markers after one retry for a pin without access point::

  eco: fast_func routes 4657 nets of nearby cells again
  eco: fast_func routes 4915 nets again
  eco: fast_func detailed route stopped on pins without access point, 1 more nets routed again
  eco: fast_func 169 router markers left (route_drc_fast_func.rpt)

That is the fault that R21 found in ECO 1's rounds. The incremental global route counts
no demand of the nets that keep their wires, so the neighbours' guides cross full gcells.
``flow/80_eco.tcl`` now carries ECO 1's round rules (commit 78f6d61): a round routes again
only the nets that it changed, and a route that ends with markers or stops on a pin runs
again with those nets' wires destroyed, at most four attempts. The stage ran again from
its extraction, and every routed round ended with 0 markers at its first attempt.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth
     - 319
     - 143,937 cells, 21,384 um2
   * - floorplan, pdn, scan
     - 25, 126, 15
     - core 291.60 x 145.80 um, die 295.92 x 150.12 um; 53.8% after scan; 16,608 scan
       flops
   * - place
     - 712
     - 54.3%; func paths met, scan_en paths -94.0 ps before the tree's multicycle
   * - cts, hold
     - 260, 86
     - 3,923 hold buffers; setup +59.0 ps, hold +9.1 ps on placement parasitics
   * - grt
     - 658
     - 0 congested gcells; setup -1.1 ps on 11 endpoints, hold +24.9 ps
   * - route
     - 1,664
     - 0 router markers, 0 antenna violations
   * - eco (first, stopped)
     - 3,580
     - FF func round 169 markers
   * - eco
     - 4,355
     - TT func 1,009 s (two leaf splits, the two LLR regfiles' read clocks hung one
       level up, 8 nets), TT shift 988 s (6 cells), FF func 1,017 s (129 hold buffers,
       -10.3 to +9.3 ps, 258 nets), FF shift 1,092 s (53, -2.1 to +9.3 ps), SS func
       107 s (+5.0 ps, nothing to repair), SS shift 90 s
   * - final
     - 454
     - setup +5.0 ps at SS; flow's drop 4.57% VDD, 4.32% VSS (SS, default activity)
   * - views
     - 83, 125, 126, 125
     - shift, SS, TT, FF

The run was not one ``make signoff`` from an empty build folder: placement was stopped
once, after two minutes, to correct comments in the SDC files and ``flow/settings.tcl``
(inputs of every stage), and the ECO stage ran twice.

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 REPORT_CORES=2 SIGNOFF_ARGS=--record`` on the
tree at 2e8f82d, every stage reused by content, ran the pictures, the sign-off command and
``make reports checks`` side by side in 2,935 s (peak 14.5 GB), with a CI dry run niced
beside it::

  SIGNOFF PASS rugao_demod: 30 passed; not applicable: frozen, antenna, levels, record

Every check passed: lock 2, design 14, bench 15, coverage 3 (99.43% lines, 98.64%
branches), mutants 2 (27 of 30, 17 of 20 in control), gatesim 24, size 2, equiv 6, rtl 7
(375 of 50,861 points on random runs), structure 7, crossings 3, placement 4, macros 19,
grid 7, routing 5, power 3, ir 2, drc 3, lvs 7, corners 11, parasitics 3, slack 36,
clocks 16, electrical 13, sdc 20, constrained 19, exceptions 3, rebuilt 4, goals 6,
faults 1. ``--record`` renewed runs/signoff.csv (commit 9110c4b).

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - R18 (release 1.0)
     - R23
   * - Setup, func, SS / TT / FF (ps)
     - +6.1 / +165.7 / +231.7
     - +5.0 / +166.3 / +230.2
   * - Hold, func, SS / TT / FF (ps)
     - +26.2 / +16.6 / +10.0
     - +28.8 / +18.1 / +9.3
   * - Hold, shift, SS / TT / FF (ps)
     - +26.2 / +16.6 / +10.0
     - +21.5 / +16.1 / +9.3
   * - Worst slew, capacitance
     - under 320 ps
     - 258.6 ps, 12.9 fF
   * - Clock-pin slew at TT (ps)
     - under 55
     - 45.9
   * - Power (mW), static drop VDD / VSS
     - 129.8, 0.98% / 0.74%
     - 130.1, 1.01% / 0.74%
   * - Cells after synthesis, in the final database
     - 143,133, 150,055
     - 143,928, 150,706
   * - Die (um2)
     - 43,782
     - 44,424
   * - Wire (mm), DRC violations
     - 658.8, 0
     - 663.1, 0

The worst setup path at SS is u_eq/u_equalize_upper/ai_br[3] to p_im[23], +5.0 ps.

The project's checks beside it all passed: clock tree (insertion clk_core 312.6 ps,
clk_half 278.8, clk_qtr 276.6; skew 56.4, 28.0 and 52.5 ps within, 37.6 and 65.1 ps over
the exchanging pairs), cells (SLVT 1.5% of 150,706; utilization 53.3% after scan), pilot
loop (11 clk_qtr cycles), four-state runs of the RTL and the final netlist (19 control
outputs known, 502 cycles), scan shift (16 chains of 1,038 flops), the SATURATED
counter's unit bench, and the timing models against flat timing (setup within 44 ps at
SS, 29 ps at FF; hold 4 to 39 ps better than flat). The log holds three lines that
match "FAIL", "failed" or "error:", all of them "0 failed" summaries, and 202 lines of the
macro models' "ERROR: ... is X" messages on unknown inputs in the two four-state runs,
as many as each four-state run of R22 gave (404 for its two designs).

The CI dry run on a clean clone of 2e8f82d with an empty HOME passed in 1,274 s beside
the sign-off (floorplan check 64 of 64, the moved macro failing as it must).

``signoff run signoff/rugao_demod.toml --release -j 12`` on a clean clone of 9110c4b (the
record committed), with R23's build and the lock beside it, took 2,772 s and ended::

  SIGNOFF PASS rugao_demod: 31 passed; not applicable: frozen, antenna, levels

Its record check compared 20 figures with runs/signoff.csv and passed. 9110c4b is tagged
v1.2.

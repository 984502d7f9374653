R13: port buffers, tie cells and hold at SS before routing
==========================================================

R12 left three kinds of miss on the routed database: hold at SS on scan_in[9], whose
port met a flop's scan input directly; hold at FF on the rate buffer's regfile read
enable; and slew, on one tie net and on the scan enable's widest nets. R13 mends them
before detailed routing and builds the block again from the clock tree, with the same
netlist, placement and tree settings.

Hold stage
----------

The stage now buffers every scan port that meets a flop or logic, gives each tie load a
tie cell of its own, and repairs hold at FF in two rounds::

  hold: 13 scan ports buffered: {scan_in[0]} {scan_in[15]} {scan_in[1]} {scan_in[2]}
        {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]} {scan_in[8]}
        {scan_in[9]} {scan_out[1]} {scan_out[7]}
  [INFO RSZ-0042] Inserted 193 tie TIELOx1_ASAP7_75t_L instances.
  [INFO RSZ-0042] Inserted 137 tie TIEHIx1_ASAP7_75t_L instances.
  [INFO RSZ-0046] Found 2347 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4157 hold buffers.
  worst slack min 10.00
  [INFO RSZ-0046] Found 14048 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 13120 hold buffers.
  worst slack min 13.18

A first try with a single round at 20 ps stopped with 224 endpoints still failing by up
to 38.8 ps (15,142 buffers, RSZ-0064): the repair gave up on input-port paths that a
round at 10 ps had mended. The two rounds leave every pair of clocks at 15.7 ps or more
at FF on placement parasitics. They cost 17,277 buffers, +5.3% of cell area.

Global route stage
------------------

Slew repair now keeps a 20% margin and at most 32 loads a net, and hold is repaired at
SS in the same session::

  [INFO RSZ-0034] Found 46 slew violations.
  [INFO RSZ-0035] Found 59 fanout violations.
  [INFO RSZ-0038] Inserted 197 buffers in 83 nets.
  [INFO RSZ-0033] No hold violations found.
  route: setup clk_core  to clk_core  WNS      0.1 ps  TNS        0.0 ps  failing 0
  route: hold  clk_core  to clk_qtr   WNS     19.5 ps  TNS        0.0 ps  failing 0

Global route: 0 congested gcells, 907.7 mm of wire (R11: 884.5 mm); 58% utilization.

Bench
-----

The complete R12 sign-off run left four control mutants alive (90, 95, 111, 112). The
bench gained three checks: every output is sampled inside the high and the low phase of
clk_core and must not change across the falling edge; a beat of a flushed packet may not
leave more than 24 cycles after its abort; and the protocol run sweeps a burst gap one
cycle at a time from t0 + 592 to t0 + 608 of a QPSK packet's first data symbol, across
its first LLRs entering the rate buffer, and expects no beat and an aborted report. On
copies of the RTL with the mutation planted by hand::

  111: FAIL: cycle 64: smp_phase changed after a falling edge of clk_core: 0 in the high
       phase, 1 in the low phase                                  (all 11 runs fail)
  112: FAIL: cycle 31534: packet 28 (tag 17, modulation 1, N 3) with a gap at t0 + 600:
       8 beats, closing beat 0, report 1 aborted 1; expected no beat and an aborted report

Two survivors change nothing that leaves the ports:

- 90 inverts the flush in the choice between holding and advancing the rate buffer's
  base address. A symbol starts only with flush low, so the base stays 0 and each word
  sits at its beat number modulo 64. Only consecutive data symbols of one packet share
  the buffer, 256 cycles apart with one modulation, and a flush rewrites every word
  before it is read, so the data are unchanged. The mutated RTL, with its per-word read
  and write assertions, passes all 11 runs. This is an argument, not a proof.
- 95 keeps slot 14 of the lower stream's second-half merge when a new part of the same
  beat does not cover it. Reads within a symbol are consecutive and lower-stream
  positions only increase; a cycle model of the placement, split and merge logic,
  enumerated over every consecutive pair for each modulation (42, 42, 42 and 14 merges),
  finds none that drops slot 14. The mutated RTL passes all 11 runs.

With the new checks the protocol run grows from 21,961 to 40,131 cycles.

rtl check
---------

The complete R12 run listed 614 RTL and 838 netlist registers without a partner. Their
names show two things that synthesis does. It packs pairs of words of the FFT's stage 4
and 5 delay lines into one wider word (Yosys memory_share and opt_mem_widen), so netlist
``line[k][b]`` holds RTL word 2k for b below 24 and word 2k+1 above, and it merges
registers that always hold the same value (csr_awready with csr_wready, the equalizer's
operand registers with the sample registers they copy). A trial with those registers
listed under ``[[retimed]]`` (``signoff run --only rtl`` on R12's final netlist, not
committed) brought the unpartnered registers down to 134 and 358, but left
csr_awready, 797 register next states and the same 268 macro inputs open, and the
random runs were still not reached. The fix is in synthesis: map the delay lines to
flops before ``synth`` and keep the flops that opt_merge would merge, through the ORFS
hook that runs after the RTL is read (SYNTH_CANONICALIZE_TCL). It changes the netlist, so
it waits for the next full build.

Detailed route and final database
---------------------------------

Detailed route (12 threads) took 4,629 s and 25.0 GB: 51,160 violations after the first
pass, 0 after the fifth, 0 antenna violations, 661.6 mm of wire and 1,559,087 vias.
The final stage's clock figures at SS on extracted parasitics::

  final: clk_core  slow  registers  15801  insertion  255.1 to  293.8 ps, mean  271.6  skew  38.7 ps
  final: clk_half  slow  registers    201  insertion  235.0 to  270.3 ps, mean  259.2  skew  35.3 ps
  final: clk_qtr   slow  registers   1043  insertion  260.2 to  290.4 ps, mean  275.2  skew  30.3 ps

The final and views stages time the scan enable in one period, so their setup report
for clk_core (-784.3 ps, every worst path from scan_en) is not the design's; the fanout
limit made the enable's buffer tree deeper than R11's (-386.8 ps there). Sign-off holds
scan_en by case analysis in both modes.

Sign-off
--------

``signoff run signoff/rugao_demod.toml -j 5 --record`` on ``build/flow/final``:

.. list-table::
   :header-rows: 1

   * - Check
     - R12 (complete run)
     - R13
   * - slack
     - hold -8.9 ps (shift SS), -4.1 (func SS), -2.4 (shift TT), -3.4 (FF)
     - hold -5.6 ps at FF on 2 endpoints; SS and TT met; setup met
   * - electrical
     - 85 / 77 / 106 pins over 320 ps at SS / TT / FF, worst 621 ps; 8 ports unbuffered
     - 44 pins over at SS, worst 336.2 ps; TT and FF met; 2 ports unbuffered
   * - clocks
     - 33 clock pins over 60 ps at TT, worst 68.8 ps
     - 29 clock pins over 60 ps at TT, worst 68.9 ps
   * - rtl
     - open (unpartnered registers)
     - unchanged
   * - mutants
     - 27 of 30, 16 of 20 control
     - 27 of 30, 18 of 20 control

The hold miss left is the rate buffer's regfile read enable at FF::

  u_llrbuf/issue_valid$_SDFF_PP0_/QN -> INVx1 -> AND2x2 (19.9 fF, both regfiles)
    -> u_llrbuf/g_half[0].u_memory/u_macro/ren_in    arrival 241.7 ps
  clk_half at rclk 194.7 ps, library hold time 50.0 ps  slack -5.6 ps

One AND gate drives the read enables of both regfiles, 50 ps of hold each from the
typical-only view. After the hold stage every endpoint had at least 13.2 ps at FF on
placement parasitics, so routing and extraction cost this one at least 18.8 ps.

Of the 44 slew misses at SS, 39 are scan-enable pins in the pilot unit and the
equalizer and 5 are inputs of repair cells (336.2 ps at worst), 16 ps over the limit
after a repair that aimed 20% below it on global route parasitics. The two unbuffered
ports are data inputs, smp_tuser and smp_tvalid, which meet an AND gate directly; the
hold stage buffers scan ports only.

The clock-pin slew at TT barely changed (68.9 ps on 29 pins): the tree settings are
R11's, and its leaves of 30 sinks spread over up to 33 um.

Timing ECO
----------

The ECO's sessions extracted the routed wires but never read them into the timer, so
R12's ECO figures were not on extracted parasitics. Each round now writes the SPEF and
reads it back. With it, the clock round read 52 clock pins over 55 ps at TT on R13's
routed database, split the three leaves (15 and 15 sinks each, 6 instances new or moved,
9 nets to route again), legalized them, and passed the incremental global route without
congestion, since it now sets the same layer adjustment as the global route stage. Its
detailed route was stopped after 35 minutes at 27.0 GB (4 threads), to leave memory for
the sign-off run. Run again after sign-off (12 threads), it failed as R12's hold round
had, 1,768 s and 31.1 GB in::

  Error: u_llrbuf/g_half\[0\].u_queue/_04719_ 2 pin not visited #guides = 7
  Error: u_fft/g_stage\[6\].u_stage/u_butterfly/_471_ 2 pin not visited #guides = 18
  Error: checkConnectivity break, net cfg_cir_shift\[0\]

18,505 nets reported unvisited pins, nearly all of them untouched by the round. The
detailed router took guides for every net from the session's new global route and
assigned tracks to 667,215 vertical and 450,212 horizontal wires, so it did not keep the
routed nets as they were. The ECO stays out of the chain; the next attempt should keep
the routed database's own guides for untouched nets, or destroy every wire and route
again from them.

Own checks
----------

``make checks`` on the final database and netlist: SLVT 0.6% of 163,460 cells;
utilization 58.0% after routing; clock tree from the clk_core port at SS, clk_core
255.1 to 309.8 ps (skew 54.7 ps), clk_half up to 299.4 ps (64.4), clk_qtr up to
290.4 ps (30.3), 48.1 and 31.9 ps across exchanging pairs; pilot loop 41 core cycles,
11 clk_qtr cycles; four-state run PASS with 19 control outputs known from the end of
reset; scan shift through all 16 chains (17,045 flops) of the final database PASS,
with 0 wrong bits.

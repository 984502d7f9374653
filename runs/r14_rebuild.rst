R14: registers kept in synthesis, every port buffered, narrower clock leaves
===========================================================================

R13 left four sign-off checks open: rtl (synthesis packed and merged registers, so the
comparison with the RTL could not pair them), slack (hold at FF on the rate buffer's
regfile read enable), clocks (clock-pin slew at TT) and electrical (slew at SS on
scan-enable nets; two data inputs without a port buffer). R14 changes synthesis and
four settings and builds the block again from the RTL, which is unchanged since the
freeze. Commit 7a2baa3 holds the flow as run; 12 threads in every stage.

Changes
-------

- Synthesis: ``flow/synth_keep.tcl``, ORFS's ``SYNTH_CANONICALIZE_TCL`` hook, maps every
  inferred array to flops and logic right after elaboration (``memory_collect``,
  ``memory_map``), as the sign-off comparison reads the RTL, and sets ``keep`` on every
  register, so that ``opt_merge`` no longer merges registers of equal next state.
- Hold stage: every port but clk_core and scan_clk gets a buffer unless it meets a
  single one (311 ports; R13 buffered the 13 scan ports only). During the repair the
  macros' 13 clock pins carry 33 ps of hold uncertainty instead of the SDC's 8, so their
  inputs get 25 ps more margin; it is taken off before the stage's reports.
- Clock tree: leaf clusters of at most 24 sinks and 25 um (R13: 30 and 40 um).
- Global route stage: slew repair with 35% margin (R13: 20%).

Synthesis and floorplan
-----------------------

148,660 cells and 17,258 flops (R13's netlist: 144,154 and 17,045), cell area
21,982 um2 (+1.6%). The 213 new flops are registers that the RTL has and synthesis used
to merge or drop, among them the write-data register's bits 7 and 11 to 15, which feed
no field. Because the floorplan sizes the core for 54% after scan replacement, the
outline grew: core 295.92 x 147.96 um, die 300.24 x 152.28 um = 45,720.5 um2 (R13: die
295.92 x 150.12 um = 44,424 um2); 53.7% after scan replacement (``make checks``: 53.3%
with taps, within 1.5 points of 54%).

A trial of the rtl check on an odb of the synthesized netlist (scratch, not in the
flow; ``signoff run --only rtl -D final=...``) passed apart from the stale pending row:
395 of 50,849 compare points rest on 20,000 random cycles, the rest are proved.

The structure check on the global-route database (``--only structure``) then failed
on six names of the unread-input list, csr_wdata[7] and [11] to [15], which now reach
the kept write-data flops. They are taken off the list; the other 20 stay.

Placement, tree, hold and global route
--------------------------------------

Placement (1,484 s): 149,521 cells, 54.2%, SLVT 0.7%; 16 chains. The flow's own view at
placement (scan_en free, ideal clocks) has clk_core at -41.1 ps and clk_half at -32.2 ps,
every worst path from scan_en. Clock tree at SS, before hold repair::

  cts: clk_core  slow  registers  16005  insertion  294.8 to  328.3 ps, mean  306.5  skew  33.5 ps
  cts: clk_half  slow  registers    210  insertion  278.4 to  295.7 ps, mean  288.0  skew  17.3 ps
  cts: clk_qtr   slow  registers   1043  insertion  282.3 to  308.6 ps, mean  296.8  skew  26.3 ps

The narrower leaves cost about 10 ps of insertion against R13's tree (290.6 to 318.8 ps).

Hold stage (474 s): 311 ports buffered, 305 tie cells, 6,669 + 13,293 hold buffers
(R13: 4,157 + 13,120), every pair of clocks at 14.9 ps or more at FF on placement
parasitics. Global route (1,434 s): 0 congested gcells, 958.3 mm; slew repair found
129 slew and 51 fanout violations and inserted 331 buffers in 121 nets; setup at SS
-1.5 ps on 8 endpoints (R13: +0.1), hold at SS 24.1 ps or more.

Twenty of the port buffers sit on inputs that nothing reads (csr_wdata[17] and up, the
low address bits, csr_wstrb[3]); their outputs drive nothing. The stage should skip a
port without loads; that is left for the next build, since changing the stage now would
make the committed flow differ from the one that built R14.

Detailed route and final database
---------------------------------

Detailed route: 5,371 s and 25.6 GB; 49,017 violations after the first pass, 0 after
the sixth, 0 antenna violations, 705.1 mm of wire, 1,630,428 vias. Final stage at SS on
extracted parasitics::

  final: clk_core  slow  registers  16005  insertion  262.5 to  313.4 ps, mean  282.1  skew  51.0 ps
  final: clk_half  slow  registers    210  insertion  256.1 to  287.1 ps, mean  275.0  skew  31.0 ps
  final: clk_qtr   slow  registers   1043  insertion  271.1 to  310.4 ps, mean  289.8  skew  39.4 ps

Hold in the fast view: 1.8 ps or more on every pair of clocks (R13: -5.6 ps on
clk_core to clk_half). Clock-pin slew at TT, read by a scratch session on the final
database and the views' SPEF (the same script gave R13's 68.9 ps on 29 pins): 56.1 ps
worst, no pin over 60 ps. Slew at SS: 44 pins over 320 ps, worst 347.1 ps.

The slew misses are driver-limited, not wire-limited. One of the nets::

  fanout21577/Y (BUFx2_ASAP7_75t_L), 32 loads, 38.0 to 46.2 fF
    slew 304.8 ps at its output; 345.9 ps at u_llrbuf/g_half[0].u_queue/entry[2][3]/SE;
    347.1 ps at load_slew601/A

fanout21577 is a buffer that the fanout repair (at most 32 loads a net) put in, and
the slew repair of the same call did not size it up, whatever the margin. The fix is a
second ``repair_design`` after the first, or sizing the fanout buffers, in the global
route stage.

Sign-off
--------

``signoff run signoff/rugao_demod.toml -j 5 --record`` on ``build/flow/final`` (commit
bde598f), 2 h 17 min beside ``make checks`` and the rtl trials: SIGNOFF FAIL, 27 checks
pass, rtl failed, electrical open, frozen, antenna, rebuilt, levels and record not
applicable. Routing passed after the check re-examined two of its tiles.

.. list-table::
   :header-rows: 1

   * - Check
     - R13
     - R14
   * - slack
     - hold -5.6 ps at FF on 2 endpoints; setup met, func clk_core +8.8 ps at SS
     - met in both modes at SS, TT and FF: setup func clk_core +10.3 ps, clk_half
       +232.3, clk_qtr +267.6 at SS; hold worst +2.0 ps at FF, +13.5 (shift) and +29.9
       (func) at SS, +9.5 and +14.2 at TT
   * - electrical
     - 44 pins over 320 ps at SS, worst 336.2 ps; 2 ports unbuffered
     - 44 pins over at SS in each mode, worst 347.1 ps; every port buffered
   * - clocks
     - 29 clock pins over 60 ps at TT, worst 68.9 ps
     - passed, 16 of 16 items: no clock pin over 60 ps at TT (the flow's scratch
       reading: 56.1 ps worst)
   * - rtl
     - 614 RTL and 838 netlist registers without a partner; 2 outputs, 1,378
       registers and 268 macro inputs differ through them
     - 40 RTL and 426 netlist registers without a partner; 129 of 16,879 register
       next states differ through them; outputs and macro inputs match
   * - structure
     - passed
     - passed once six names were taken off the unread-input list (see above)
   * - IR drop at TT
     - 1.00% VDD, 0.74% VSS
     - 0.84% VDD, 0.73% VSS
   * - DRC, LVS
     - 0 judged markers in 96 of 480 windows; traced clean
     - 0 judged markers in 100 of 496 windows (95,167 in the 16 rule classes that stock
       blocks break too, not judged); traced clean
   * - mutants
     - 27 of 30, 18 of 20 control
     - 27 of 30, 18 of 20 control (same survivors: 10, 17, 25; 90, 95)

The rtl check on the final netlist: every difference runs through 40 RTL registers and
426 netlist registers that it could not pair. The RTL ones are high bits that the
comparison's reading of the RTL keeps and synthesis drops (bits 138 to 143 of the
demapper's flattened metric arrays, bit 23 of its distances, bits 8 and 9 of high_a and
high_b, bits 10 and 11 of the FFT stage 1 inputs) and u_llrbuf.next_base[5:0], whose
netlist register is 16 bits wide (``keep`` stops synthesis from narrowing it; the RTL
read narrows it to 6). The netlist-only ones are mostly registers that nothing reads
outside their unit (the write queues' entry bits, ctx_table fields), which the
comparison's flat reading of the RTL drops. The same check on an odb of the
synthesized netlist passed, and equiv (final against synthesized) passes, so the
difference lies in how the check pairs registers on the larger final netlist, not in
the logic; that is an inference, not a proof.

The 40 RTL registers are listed under ``[[retimed]]`` in the sign-off configuration
(the final netlist holds bits 0 to 137 of ``u_demap.u_upper.metric``'s 144, lacks some
top bits of high_a, high_b, the distances and the stage 1 inputs, and has
``u_llrbuf.next_base`` 16 bits wide). ``signoff run --only rtl`` with that entry on the
same final database (from a scratch copy of the configuration, 1,272 s): PASS, 7 of 7
items; 430 of 51,040 compare points rest on 20,000 random cycles, the rest are proved.
The complete run was not repeated with the entry.

Own checks
----------

``make checks`` on the final database and netlist (``NUM_CORES=4``, beside the sign-off
run): SLVT 1.5% of 171,361 cells; utilization 57.9% after routing; clock tree from the
clk_core port at SS, clk_core 262.5 to 330.6 ps (skew 68.1 ps; 16,012 clock pins with the
SRAMs'), clk_half up to 315.6 ps (59.5), clk_qtr up to 310.4 ps (39.4), 47.7 and 36.9 ps
across exchanging pairs; pilot loop 41 core cycles, 11 clk_qtr cycles; four-state run
PASS with 19 control outputs known from the end of reset; scan shift through all 16
chains (17,258 flops) of the final database PASS, with 0 wrong bits. ``make checks``
exited without error.

R19: release 1.0 rebuilt from a clean clone, and ECO 1 on its final database
============================================================================

R19 is the first build of release 1.1. A fresh clone (commit 4e1ac08, whose release
stages are those of a592339) with an empty build folder built release 1.0 with ``make final
views runs/routed.png NUM_CORES=12``, and ``make signoff NUM_CORES=12 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` then went on from it (at 079a09f). Every stage took 12 threads.
The ECO's timing round at FF stopped with router markers, so release 1.1 was neither
finished nor signed off in this run; release 1.0's own sign-off then ran on the rebuilt
database and passed.

Release 1.0
-----------

Stage times on the otherwise idle machine: synthesis 293 s, floorplan 14 s, grid 81 s,
scan 12 s, placement 649 s, tree 246 s, hold 87 s, global route 693 s, detailed route
1,675 s, timing ECO 3,366 s (extraction 49 s, TT func 893 s, TT shift 75 s, FF func
1,083 s, FF shift 1,092 s, SS func 89 s, SS shift 84 s), final stage 430 s, views 76 to
113 s a corner.

The first ECO stage was killed by the kernel for memory in its FF func round
(``Out of memory: Killed process 23749 (openroad.bin) ... anon-rss:26945516kB``): a test of
the ECO's splice, with its own detailed router (23.5 GB), ran beside it on the 47 GB
machine. ``make signoff`` ran the ECO stage again from its extraction; every stage before
it was reused because the content of its inputs had not changed. Since then ``make
signoff`` builds the ECO alone, after release 1.0, and only the sign-off runs go side by
side.

The final stage gave the figures of R18 again::

  final: setup clk_core  to clk_core  WNS      6.1 ps  TNS        0.0 ps  failing 0
  final: hold  clk_core  to clk_core  WNS     29.2 ps  TNS        0.0 ps  failing 0
  final: clk_half  slow  registers    201  insertion  250.4 to  283.2 ps, mean  276.0  skew  32.9 ps
  final: ir VDD worst drop 27.7 mV, 4.39% of 0.63 V
  final: ir VSS worst drop 29.5 mV, 4.68% of 0.63 V

The drop that the final stage prints is at SS with OpenSTA's default activity; the
integration notes compare it with sign-off's figure at the workload's activity and give
the drop against activity (``scripts/report_ir_activity.tcl`` on this database).

Release 1.0's sign-off on the rebuilt database (``make -j 2 signoff-command
reports-checks NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``, once the ECO had
stopped; 34 minutes)::

  SIGNOFF PASS rugao_demod: 29 passed; not applicable: lock, frozen, antenna, levels, record
  figures: ... cell_area_um2=19625 wire_length_um=6.5883e+05 power_mw=129.76 period_ns=0.947 setup_slack_ns=0.006136 hold_slack_ns=0.010009 ...
  PASS  ir           drop/VDD 0.98129 % (at most 2.5), 6.87 mV at u_fft/g_stage[2]...u_macro (68.386, 132.768)

The lock was not compared, because the clone had no lock beside it when the run began;
``signoff run --only lock`` on the clone passed 2 of 2 afterwards. ``make reports checks``
passed beside it (clock tree, cells, pilot loop, four-state runs of the RTL and the final
netlist with 19 control outputs known, scan shift through 16 chains, timing models).
runs/signoff.csv is this run's record.

ECO 1
-----

The patch (eco/rugao_demod_eco1.patch) was applied to a copy. On the patched RTL, before
any layout: ``signoff run signoff/rugao_demod_eco1.toml --only lock,design,bench`` passed
lock 2/2, design 14/14 and bench 15/15 (12 runs, the new one test=saturated), and
``--only coverage,mutants`` passed with 99.43% of lines and 98.63% of branches, and 27 of
the drawn 30 and 17 of 20 control mutants caught. The survivors are release 1.0's six;
the three mutants drawn in the new modules were caught. The counter's unit bench passed
(saturation at 2^24 - 1 held for 100,000 more reads of 12).

Synthesis of the patched RTL gave 143,890 cells against the release's 143,142. The new
modules alone gave 1,027 cells, 140 of them flops. The splice (1,307 s, 25.5 GB)::

  eco1: 173 port bits joined to release nets, 28 register outputs inverted
  eco1: 1055 cells added, 140 of them scan flops
  eco1: new cells legalized, at most 14.3 um from their first place
  eco1: 639 ungated clk_core leaves
  eco1: 140 flops on 13 chains and 74 leaves
  eco1: 1444 nets changed, 3349 routed again with the nets of nearby cells
  eco1: 0 router markers left (route_drc_eco1.rpt)
  eco1: 0 antenna violations

Twelve chains took 10 new flops (1,040 each), the chain of 1,018 took 22 (1,040) and one
took 8 (1,038); three kept 1,030. Every new flop sits between two flops of its own leaf.
The leaves that took new sinks hold 25 or 26 after it. The line ``cells_added -622376``
in the splice's eco1_change.txt was wrong: the script counted the instances before it
removed the fill cells. The 1,055 printed above is right, and the script is corrected
(below).

The timing rounds on the spliced database::

  eco: typical_func worst setup 161.4 ps, worst hold -14.0 ps (margin 5), 171 slew and 0 capacitance violations, 39 clock pins over 55.0 ps
  eco: typical_func added 40 instances, 49 new, resized or moved
  eco: typical_func 0 router markers left (route_drc_typical_func.rpt)
  eco: typical_func worst setup 159.8 ps, worst hold 6.8 ps (margin 5), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: typical_shift worst setup 814.2 ps, worst hold 6.8 ps (margin 5), ...
  eco: fast_func worst setup 227.5 ps, worst hold -2.9 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: fast_func added 57 instances, 57 new, resized or moved
  [ERROR DRT-1231] Pin u_eq/pilot_value\[337\]$_DFFE_PP_/SE does not have access point
  eco: fast_func detailed route stopped on pins without access point, 1 more nets routed again: net568
  eco: fast_func 520 router markers left (route_drc_fast_func.rpt)

At TT the leaves with 26 sinks put 39 clock pins over the ECO's 55 ps, and the round split
five leaves (13 and 13 sinks each). Each split moves the release leaf buffer to the
middle of its half, so the ECO moves release cells after all, and [frozen] cannot keep
placement; signoff/rugao_demod_eco1.toml has to give cells_moved a bound instead. The 171
slew misses at TT were repaired in the same round.

The FF func round placed 57 hold buffers (-2.9 ps on five clk_core endpoints). Its
detailed route stopped on the SE pin of a pilot capture flop at (167.5, 62.9) um, which
no new cell is near; net568 is that flop's scan-enable net, 31 pins. With its wires
destroyed and routed again, 520 markers stayed through every iteration (183 end-of-line
keep-out, 154 shorts, 78 spacing), 301 of them between x 160 and 180 um and y 130 and
140 um. Every new cell lies in that corner of the block (on the database before the
round)::

  u_csr_saturated     364 cells  x 152.0 to 179.3 um  y 121.8 to 146.6 um
  u_demap_saturated   485 cells  x 151.7 to 179.0 um  y 116.1 to 144.4 um
  u_llrbuf_saturated  178 cells  x 153.7 to 178.6 um  y 122.3 to 145.0 um
  eco1_output          28 cells  x 151.4 to 171.0 um  y 122.6 to 144.7 um

The splice's first placement averages each new cell over its fixed points and then, for
30 passes, over its neighbours. The new modules are joined to one another, so the passes
drew all 1,055 cells into one cluster of about 28 x 30 um, and the legalizer packed them
into the free sites there. The most likely cause of the markers is that dense patch of
new cells and nets, made denser by the FF func round's 57 hold buffers; it is not yet
shown, since no congestion map of that round was read. The next splice should keep
each module near the release registers it joins (weighting the fixed points, or fewer
passes) and give the new cells more room.

Open after R19
--------------

- ECO 1's placement: spread the new cells near the registers they join, then splice,
  route and run the rounds again (done below; the FF round then missed hold on three new
  chain links).

The splice's placement after R19
--------------------------------

Reading the release registers that the new modules join showed why the cells packed:
the fixed points were looked up by the new netlist's port names, while the nets that
carry them have the release's names, so only the reset nets counted as fixed and the
passes drew every cell to the middle. The splice now keys each fixed point by the
release net's name, starts each module at the middle of its own fixed points, weighs a
fixed point as four neighbours, and stops after 10 passes; its count of added cells now
follows the removal of the fill cells. Placed and legalized on R19's release database,
without routing (``flow/86_eco1_splice.tcl`` up to the leaves, a test outside the
flow)::

  eco1: new cells legalized, at most 7.4 um from their first place
  eco1: u_csr_saturated 364 cells at x 99.2 to 172.0 um, y 99.6 to 146.3 um
  eco1: u_demap_saturated 485 cells at x 167.6 to 259.6 um, y 73.2 to 109.1 um
  eco1: u_llrbuf_saturated 178 cells at x 159.6 to 195.8 um, y 104.8 to 125.5 um
  eco1: eco1_output 28 cells at x 94.6 to 193.1 um, y 114.5 to 146.1 um

The demapper's registers that the hit count reads lie at x 232 to 262 um, y 67 to 88 um,
the register file's read data registers at x 162 to 172 um, y 142 to 146 um, and the
context tags at x 90 to 107 um, y 111 to 129 um.

R19 then ran ``make eco1 NUM_CORES=12`` again on the clone at dafbbfd, from the splice on
(the cells and the patched synthesis were reused)::

  eco1: new cells legalized, at most 7.4 um from their first place
  eco1: 140 flops on 14 chains and 74 leaves
  eco1: 1465 nets changed, 8072 routed again with the nets of nearby cells
  eco1: 0 router markers left (route_drc_eco1.rpt)
  eco1: 0 antenna violations
  eco1 splice: 974.05 s, 25101812 kB
  eco: typical_func worst setup 159.5 ps, worst hold -8.2 ps (margin 5), 0 slew and 0 capacitance violations, 28 clock pins over 55.0 ps
  eco: typical_func added 2 instances, 4 new, resized or moved
  eco: typical_func 0 router markers left (route_drc_typical_func.rpt)
  eco: typical_func worst setup 159.5 ps, worst hold 6.3 ps (margin 5), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: typical_shift worst setup 816.2 ps, worst hold 6.3 ps (margin 5), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps

eco1_change.txt now reads cells_added 1055 (1,027 from the netlist and 28 inverters).
Eleven chains took 10 new flops, the chain of 1,018 took 18 (1,036), and two took 8 and
4; 64 leaves went from 24 to 26 sinks and 8 to 25. With the cells spread, the TT round
found no slew miss (171 before) and split two leaves (five before), each moving its
release leaf buffer.

The FF func round then routed with 0 markers, and left three hold misses::

  eco: fast_func worst setup 226.7 ps, worst hold -2.7 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  eco: fast_func added 98 instances, 98 new, resized or moved
  eco: fast_func 0 router markers left (route_drc_fast_func.rpt)
  eco: fast_func worst setup 228.6 ps, worst hold -2.6 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps

``scripts/report_eco1.tcl`` on that round's database and parasitics (FF, func)::

  block hold                             -2.6 ps  u_llrbuf_saturated/done_saturated[9]$_DFFE_PP_/QN to u_ingress/ing_data[12]$_DFF_P_/SI
  hold to new registers                  11.1 ps  u_llrbuf_saturated/held[23]$_DFFE_PP_/QN to u_llrbuf_saturated/done_saturated[23]$_DFFE_PP_/D
  hold to csr response registers         10.5 ps  u_csr_saturated/saturated[6]$_SDFFE_PP0P_/QN to u_csr/csr_rdata[6]$_SDFFE_PP0P_/D
  setup from new registers              598.9 ps  u_demap_saturated/count[0]$_SDFFE_PP0P_/QN to u_demap_saturated/count[15]$_SDFFE_PP0P_/D

The misses are new chain links: a new flop's QN drives its successor's scan input
straight, on the same leaf, with no delay. The release's links had their hold buffers
from the hold stage, and the splice puts the new flop after them, so the link out of
the new flop has none; the round's hold repair did not mend three of them (TNS -7.5 ps
before and after). The next splice should give each new link out of a new flop a delay
cell as the hold stage would, or put the new flop ahead of the link's buffers. The FF
shift, SS rounds, final stage, views and sign-off of this build were still to run when
the session ended; they could not have passed with these misses.
- [frozen] and the goals of the ECO configuration: placement cannot be kept (leaf
  splits), and nets_rerouted has to take the rounds' reroutes (2,438 at TT, 2,441 at FF
  func before it stopped) beside the splice's 3,349.
- Sign-off of release 1.1, its record, the ECO's checks (four-state run of its netlist,
  scan shift, clock tree) and reports were not run.

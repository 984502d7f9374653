R21: ECO 1's rounds route only what they change
================================================

R21 builds release 1.1 on R20's clone from the ECO stage on. Release 1.0's stages and
ECO 1's patched copy, cells, synthesis and splice were reused unchanged (their inputs'
content had not changed), so the splice is R20's (1,291 cells added, 140 flops on 14
chains, 74 leaves, 1,701 nets changed, 11,473 routed, 0 markers). Every stage took 12
threads, one detailed router at a time.

Cause of R20's 510 markers
--------------------------

A copy of the round script that stops before the detailed route (a probe outside the
repository, run on R20's FF func database with R20's inputs) gave the FF shift round's
7 hold buffers and the nets that it routes::

  hold6217     152.5, 146.6 um   on csr_araddr[6]   (north edge)
  hold6216     186.8,  76.1 um   in u_eq
  hold6215     188.5,  56.7 um   in u_eq
  hold6214       2.3, 101.3 um   on an smp_tdata input (west edge)
  hold6213     143.1,   3.2 um   on scan_in[10]     (south edge)
  hold6212       3.0, 111.2 um   on an smp_tdata input (west edge)
  hold6211       3.2, 112.9 um   on an smp_tdata input (west edge)

Every cluster of R20's markers lies at one of them (190 at x 0 to 10 um, y 110 to 120 um
at hold6211 and hold6212; 45 at x 180 to 190 um, y 70 to 80 um at hold6216; 33 at x 150
to 160 um, y 140 to 150 um at hold6217). Five of the buffers sit on input port nets, between
the pin and its port buffer; the three at the west edge stand in the column of port
buffers and release hold buffers along it. The round routed 376 nets: the 14 nets of the new buffers and 362 nets of
every cell within 1 um of one, 59 of them in the FFT stage 3 twiddle ROM beside the west
ports. 276 of the 510 markers name one of those 376 nets; the other 234 name only nets
that the round kept, which the router then changed (the same database routed with
nothing changed shows no violation, below).

The incremental global route counts no demand of the nets that keep their wires: a full
``global_route`` on the routed database in a second probe reported 0 routed nets and 0
demand on every layer. The 376 nets' guides therefore crossed gcells already full of
wires, and the detailed router, held to them, stood at 510 markers from its fifth
iteration to its 65th.

The same database read again and routed in detail with nothing changed stopped with the
same DRT-1231 on u_pilot/captured[97]'s SE and no violation before it; R20's TT shift
database, the FF func round's input, routed clean. So the FF func round left that pin
without an access point for a later router, apart from the markers.

The same probe with the neighbours' nets left alone routed the 14 changed nets: 3
violations in its first iteration, the DRT-1231 stop, the retry with net581, and 3
markers at the end, all shorts at the die's edge: two between hold6213's output net and
two nets near the south pins, one on M5 between csr_araddr[6] and csr_rdata[7] at the
north pins.

Change (bb7219b)
----------------

ECO 1's rounds run a copy of the round script, ``flow/87_eco1_round.tcl``, picked by
``ECO_SCRIPT``; release 1.0's ECO stage keeps ``flow/80_eco.tcl`` and its stamp. The copy
routes again only the nets whose terminals changed or whose cells were added, resized or
moved. When the detailed route ends with markers, it destroys the wires of every signal
net that a marker names and routes again, as it does for a pin without access point
(DRT-1231), at most four attempts in all. The marker reader was run on R20's report of
510 markers against R20's FF func database (296 nets found, escaped names included) and
on a report that names a net the database lacks, which stopped it with an error.

Rounds
------

``make eco1 NUM_CORES=12`` (log outside the repository)::

  eco: typical_func worst setup 159.7 ps, worst hold 8.4 ps (margin 5), 0 slew and 0 capacitance violations, 73 clock pins over 55.0 ps
  eco: typical_func added 16 instances, 32 new, resized or moved
  eco: typical_func routes 44 nets again
  eco: typical_func attempt 1, 0 router markers left (route_drc_typical_func.rpt)
  eco: typical_func worst setup 159.6 ps, worst hold 6.8 ps (margin 5), 0 slew and 0 capacitance violations, 3 clock pins over 55.0 ps
  eco typical_func: 956.18 s, 26309440 kB
  eco: typical_shift added 2 instances, 4 new, resized or moved
  eco: typical_shift routes 6 nets again
  eco: typical_shift attempt 1, 0 router markers left (route_drc_typical_shift.rpt)
  eco: typical_shift worst setup 816.6 ps, worst hold 5.6 ps (margin 5), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: fast_func worst setup 227.5 ps, worst hold -1.4 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: fast_func added 58 instances, 58 new, resized or moved
  eco: fast_func routes 116 nets again
  eco: fast_func attempt 1, 0 router markers left (route_drc_fast_func.rpt)
  eco: fast_func worst setup 227.4 ps, worst hold 10.0 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: fast_shift worst setup 850.3 ps, worst hold 6.9 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: fast_shift added 4 instances, 4 new, resized or moved
  eco: fast_shift routes 8 nets again
  eco: fast_shift attempt 1, 0 router markers left (route_drc_fast_shift.rpt)
  eco: fast_shift worst setup 850.3 ps, worst hold 10.0 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: slow_func worst setup -13.4 ps, worst hold 26.9 ps (margin 5), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: slow_func added 0 instances, 3 new, resized or moved
  eco: slow_func routes 6 nets again
  eco: slow_func attempt 1, 0 router markers left (route_drc_slow_func.rpt)
  eco: slow_func worst setup 3.2 ps, worst hold 26.9 ps (margin 5), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: slow_shift has nothing to repair, database copied unchanged

The TT func round split 16 leaves (15 of 13 and 13 sinks), TT shift two more. Each
routed round needed one attempt; no DRT-1231 stop came. The SS func round's 56 failing
endpoints were the u_llrbuf push_data family that the splice's load on u_ingress/flush's
inverter had taken to -13.2 ps (R20); three resized cells took it to +3.2 ps after
routing. Rounds took 800 to 956 s each, the ECO stage about 73 minutes with extraction.

Final stage and views::

  final: clk_core  slow  registers  15364  insertion  248.4 to  297.0 ps, mean  272.0  skew  48.5 ps
  final: clk_half  slow  registers    201  insertion  250.4 to  283.2 ps, mean  276.6  skew  32.8 ps
  final: clk_qtr   slow  registers   1043  insertion  253.0 to  284.6 ps, mean  269.9  skew  31.5 ps
  final: setup clk_core  to clk_core  WNS      3.2 ps  TNS        0.0 ps  failing 0
  final: hold  clk_core  to clk_qtr   WNS     26.9 ps  TNS        0.0 ps  failing 0
  final: ir VDD worst drop 28.4 mV, 4.50% of 0.63 V
  final: ir VSS worst drop 29.3 mV, 4.64% of 0.63 V

The final stage's drop is the flow's own figure at SS with OpenSTA's default activity
(release 1.0: 4.4% and 4.7%); sign-off's figure at the workload's activity is below.

``signoff run signoff/rugao_demod_eco1.toml --only frozen`` on this build: pins, pin
order and outline 0 changes; cells_added 1,371, cells_removed 0, cells_resized 3,
cells_moved 19, nets_rerouted 9,538. The 19 moved cells, read from the check's own
listings of both databases: 17 leaf buffers of the leaves that the TT rounds split, and
two buffers shifted by one site (0.054 um, u_eq/u_equalize_upper/_06782_ and
u_llrbuf/g_stream[1].u_split/_1330_), although each round locks every unchanged cell
around its legalization; why those two moved was not read. Its one failure was the configuration's own
``except = ["FILLER*"]``, which matched no change (fill cells are not compared); the
exception was removed (b9b80d5).

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` on the clone at
4d12c99's parent b9b80d5 (views/eco1 committed; every stage reused by content, so it ran
the two sign-offs side by side with ``make reports checks`` and ``make checks-eco1``, in
about 40 minutes)::

  SIGNOFF PASS rugao_demod: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS rugao_demod_eco1: 30 passed; not applicable: antenna, levels, faults, record

Release 1.0's recorded figures came out unchanged; runs/signoff.csv took ECO 1's 18
figures (4d12c99). Then ``signoff run signoff/rugao_demod_eco1.toml --release -j 12`` on
4d12c99, on the same build::

  SIGNOFF PASS rugao_demod_eco1: 31 passed; not applicable: antenna, levels, faults

ECO 1's figures from that run: setup +3.156 ps (func, SS, u_eq/channel_upper_im[2] to
u_eq/u_equalize_upper/ai_bi_low[10]), hold +10.009 ps (FF, both modes), clock-pin slew
54.9 ps at TT (u_llrbuf_saturated/held[8]), 130.56 mW, drop 0.98% VDD and 0.74% VSS, cell
area 19,792 um2, wire 686.3 mm, 0 router and drc violations, 151,426 placed cells,
143,881 after synthesis; coverage 99.43% and 98.64%, mutants 27 of 30 and 18 of 20; rtl
not a full proof (383 of 50,861 compare points on random cycles).

``make checks-eco1`` in the same make: four-state runs of the patched RTL and of ECO 1's
final netlist passed (19 control outputs known from the end of reset, 502 cycles each);
scan shift passed on all 16 chains (1,030 to 1,040 flops); the clock tree check passed
(clk_core insertion up to 306.4 ps and skew 57.9 ps at SS, clk_half 283.2 and 32.8, clk_qtr
284.6 and 31.5, across 39.2 and 37.7 ps); the counter's unit bench ran to its saturation
at 2^24 - 1 and passed. ``make reports-eco1`` (new paths of ECO 1's final database, TT
to SS func): setup to new registers +44.1 ps at SS, from them +132.1 ps; hold to and from
them +19.7 ps at FF; the worst clock-pin slew of the 74 leaves with new sinks 54.9 ps at
TT.

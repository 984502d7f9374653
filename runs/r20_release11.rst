R20: ECO 1 again, with its new nets' parasitics read and its chain links buffered
=================================================================================

R20 builds release 1.1 again on R19's clone, whose release 1.0 stages were reused
unchanged (their inputs' content had not changed), from the splice on. Every stage took
12 threads, one detailed router at a time.

Two faults of R19's build
-------------------------

Parasitics of the new nets. Release 1.0's database keeps its module hierarchy, and the
splice created the new cells and nets as top-level objects named ``u_csr_saturated/...``.
OpenSTA's parasitics reader then looked for a module instance ``u_csr_saturated``, found
none, and dropped the parasitics of every new net, with only a warning per net (each of
R19's rounds printed the 1,000 warnings it allows of STA-1648 and STA-1650, e.g.
``route.spef line 934293, instance u_csr_saturated/_492_:B not found``). R19's rounds
therefore timed the new nets on pin loads alone; release 1.0's rounds print none of these
warnings. A test on R19's spliced database: with a module instance made for
``u_csr_saturated`` the reader found the cell; with the divider escaped in the names of
the 1,972 new cells and nets (``u_csr_saturated\/_492_``), R19's whole route.spef read
without a warning, and ``get_cells u_csr_saturated/*`` still found all of them. The
splice now escapes the divider (9f168a8). Sign-off reads the database flat and gives the
plain names back.

The first splice with escaped names also escaped them in its placement step, whose list
of new nets was keyed by the plain names: no new cell saw a new neighbour, each stayed at
its module's middle, and the new nets' half-perimeter wire came to 22,308 um against
9,951 um with the step corrected (59cbe37). That build's SS round met
``worst setup -299.0 ps`` on u_demap_saturated's counter, which its repair estimated at
+0.2 ps and which came out at -220.4 ps after routing; it was stopped.

Chain links. R19's FF shift round left hold at -2.6 ps on three links out of a new flop
(9f168a8 gave each such link a buffer). Measured on the next spliced database, the
release flop ahead of a new flop in its chain stood 42 um from it at the median and 97
um at most: a new flop takes the nearest leaf that has room for a sink and a chain with
room for a flop, and the leaves near the clusters of new flops fill up. The SS timing
of that database (``scripts/report_eco1.tcl``'s reading of one corner, on the spliced
database and the ECO's extraction) showed the cost on release paths::

  u_eq/u_equalize_upper/ar_bi_low[17]$_DFF_P_/D   -64.4 ps   (release 1.0: +25.6 ps)

u_eq/channel_upper_im[2]'s QN, an SDFHx1, drove 15.3 fF in place of 4.1, with 195 ps of
slew: the long scan wire to the new flop hung on its functional output. The splice now
(925a4bd) puts the buffer on each link out of a new flop at the new flop, and a
buffer at the release flop on each link into a new flop that came straight from a QN:
140 and 96 buffers.

The same reading showed one more release path family below zero, which the splice does
not address and the SS round has to::

  u_llrbuf/g_stream[1].u_combine_second/push_data[52]$_SDFFCE_PN0P_/D   -13.2 ps   (release 1.0: +36.9 ps)

Its start is u_ingress/flush, whose existing inverter u_ingress/_2150_ (INVx4) now drives
12.0 fF in place of 2.3: the new modules' flush inputs hang on that inverter's output, as
the splice joins every port taken from a release register. The new paths of that
database at SS: hits register +44.0 ps, counter +132.1 ps.

Build with the fixes (925a4bd)
------------------------------

``make eco1 NUM_CORES=12`` from the splice on; the cells and the patched synthesis were
reused::

  eco1: new cells legalized, at most 7.4 um from their first place
  eco1: new nets' half-perimeter wire 9951 um
  eco1: 140 buffers on the links out of new flops, 96 on links into them from a release flop's QN
  eco1: 140 flops on 14 chains and 74 leaves
  eco1: 1701 nets changed, 11473 routed again with the nets of nearby cells
  eco1: 0 router markers left (route_drc_eco1.rpt)
  eco1: 0 antenna violations
  eco1 splice: 1017.32 s, 25111688 kB

eco1_change.txt: cells_added 1291 (1,027 from the netlist, 28 inverters, 236 link
buffers). Eleven chains took 10 new flops, the chain of 1,018 took 18 (1,036), two took
8 and 4; 66 leaves took two new sinks and 8 took one. No round printed STA-1648 or
STA-1650. The rounds::

  eco: typical_func worst setup 159.7 ps, worst hold 8.4 ps (margin 5), 0 slew and 0 capacitance violations, 73 clock pins over 55.0 ps
  eco: typical_func added 16 instances, 32 new, resized or moved
  eco: typical_func 0 router markers left (route_drc_typical_func.rpt)
  eco: typical_func worst setup 159.4 ps, worst hold 5.9 ps (margin 5), 0 slew and 0 capacitance violations, 3 clock pins over 55.0 ps
  eco: typical_shift worst setup 816.8 ps, worst hold 5.9 ps (margin 5), 0 slew and 0 capacitance violations, 3 clock pins over 55.0 ps
  eco: typical_shift added 2 instances, 4 new, resized or moved
  eco: fast_func worst setup 227.3 ps, worst hold -2.4 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: fast_func added 52 instances, 52 new, resized or moved
  eco: fast_func 0 router markers left (route_drc_fast_func.rpt)
  eco: fast_func worst setup 227.1 ps, worst hold 9.8 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: fast_shift worst setup 850.3 ps, worst hold 6.8 ps (margin 10), 0 slew and 0 capacitance violations, 0 clock pins over 55.0 ps
  eco: fast_shift added 7 instances, 7 new, resized or moved
  eco: fast_shift detailed route stopped on pins without access point, 1 more nets routed again: net581
  eco: fast_shift 510 router markers left (route_drc_fast_shift.rpt)

With the new nets' wires read, the TT round found 73 clock pins over 55 ps (R19: 28)
and split 16 leaves, the TT shift round two more: the new flops hang on leaves whose
sinks stand 40 um and more from them. The FF func round's hold repair now took its one
miss (-2.4 ps, u_ingress/ing_data[26] SI) to +9.8 ps with 52 buffers, where R19's had
left three.

The FF shift round inserted 7 hold buffers (all its endpoints were within the 10 ps
margin, none below zero) and routed 376 nets. Its detailed route stopped 80% into its
first iteration with ``[ERROR DRT-1231] Pin u_pilot/captured\[97\]$_DFF_P_/SE does not
have access point``, with 510 violations drawn. The round script's retry destroyed the
wires of that pin's net (net581, 18 scan enable inputs) and routed again over what the
first attempt had drawn: 1,178 violations at its first iteration, 510 from the fifth to
the 64th. The markers lie in a few clusters (190 of them at x 0 to 10 um, y 110 to 120
um, among the FFT stage 3 twiddle ROM's nets and VSS; 45 at x 180 to 190 um, y 70 to 80
um): 181 shorts, 217 end-of-line keep-outs, 54 metal spacings. The ECO stage stopped
there; the SS rounds, final stage and views did not run.

A copy of the round script for ECO 1's rounds (d93ac46, with ``ECO_SCRIPT`` in
backend.mk) then made the retry destroy the wires of every net that the round routes,
with the blocked one, and route them from the start. ``make eco1`` ran again from the
ECO stage: every round up to FF shift gave the same lines as above, and the FF shift
round's retry began again at 1,178 violations and ended again with 510 markers::

  eco: fast_shift detailed route stopped on pins without access point, 1 more nets routed again: net581; the round's 377 nets routed again from the start
  eco: fast_shift 510 router markers left (route_drc_fast_shift.rpt)

The markers, their places and kinds, were the same. They do not come from the wires of
the cut-off first route, and the copy was backed out (a6e8598). Not yet read: the
layout and congestion around the clusters, against the places of the round's 7 hold
buffers; whether the splice's 11,473 rerouted nets (R19's second splice: 8,072) left
those places crowded; and why pin u_pilot/captured[97]'s SE lost its access point.

A first look at the FF func round's database (the FF shift round's input): the cluster
of 33 markers at x 150 to 160 um, y 140 to 150 um holds 14 of the splice's inverters
(eco1_output_1 to _14, on release register outputs that had no inverter), among 408
cells; the west cluster (x 0 to 10 um, y 110 to 120 um, 547 cells) and the one at x 180
to 190 um, y 70 to 80 um hold no cell of the splice.

Not run in R20: the SS rounds, final stage, views, ECO 1's sign-off, ``make
checks-eco1``, ``make reports-eco1``, and release 1.0's sign-off (its database is
R19's, unchanged, whose sign-off passed).

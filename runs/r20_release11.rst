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

Runs
====

Each run that decided something has a record beside this table. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, ideal clocks and
placement parasitics, in the func mode with scan_en held at 0. Hold, overflow and DRC
are not measured before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - R02
     - 162,426 cells, first RTL
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 19,901
   * - R03
     - 162,426 cells
     - placement, not timing-driven
     - -36.0 (flow view)
     - -1,336
     - not run
     - not run
     - not run
     - 19,901
   * - R04
     - 137,002 cells, pilot rebuilt
     - placement
     - -220.2
     - -235,798
     - not run
     - not run
     - not run
     - 16,928
   * - R06
     - 144,168 cells, pipelined demapper, buffer and equalizer
     - placement
     - -13.5
     - -31.0
     - not run
     - not run
     - not run
     - 17,843
   * - R07
     - as R06
     - clock tree, before its repair
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - as R06
   * - R08c
     - as R06
     - clock tree and hold repair (one corner a session)
     - -7.6 (flow view, propagated clocks)
     - -160.9
     - +7.2 ps worst at FF, 4,074 buffers
     - not run
     - not run
     - 23,846 incl. macros

   * - R09
     - as R06
     - global route (stopped in its repair)
     - -233.5 (flow view, scan_en pins)
     - -510,550
     - as R08c
     - 0
     - not run
     - as R08c

   * - R11
     - 144,154 cells, rate-buffer ports held in reset
     - detailed route, fill; final stage by hand
     - +7.5 (func mode, extracted, SS)
     - 0
     - -3.4 ps at FF, -8.9 ps at SS (sign-off, R12)
     - 0
     - 0 router markers
     - 23,863 incl. macros

   * - R12
     - as R11
     - final database, GDS, sign-off run (then complete)
     - +7.5 (func, SS, sign-off)
     - 0
     - -8.9 ps worst, 1 to 4 endpoints per mode and corner
     - 0
     - 0 in 96 of 480 windows (stock rule classes aside); LVS traced clean
     - as R11

   * - R13
     - as R11
     - hold, global and detailed route again, final database, GDS, sign-off run
     - +8.8 (func, SS, sign-off)
     - 0
     - -5.6 ps at FF on 2 endpoints; SS and TT met
     - 0
     - 0 in 96 of 480 windows (stock rule classes aside); LVS traced clean
     - 24,854 incl. macros

   * - R14
     - 148,660 cells, every RTL register kept
     - full build from synthesis to GDS and views, sign-off run
     - +10.3 (func, SS, sign-off)
     - 0
     - met at SS, TT and FF, +2.0 ps worst (FF)
     - 0
     - 0 in 100 of 496 windows (stock rule classes aside); LVS traced clean
     - 25,528 incl. macros

   * - R15
     - as R14
     - hold, global and detailed route again (second slew repair), final database,
       GDS, views, sign-off run: SIGNOFF PASS
     - +10.8 (func, SS, sign-off)
     - 0
     - met at SS, TT and FF, +2.8 ps worst (FF)
     - 0
     - 0 in 100 of 496 windows (stock rule classes aside); LVS traced clean
     - 25,545 incl. macros

   * - R16
     - 143,142 cells, RTL ed5c151 (registers sized, no keep); clean clone, 12 threads
     - every stage from empty to detailed route, ECO rounds; structure and equiv fail on
       the routed database (chain stitching joined old nets to the scan output ports)
     - -2.6 (global route, SS)
     - -5.5 (global route)
     - 15,635 hold buffers; FF flow view on extracted parasitics -9.4 ps before the ECO
     - 0
     - 0 router markers after routing and after the ECO's first round
     - 24,441 incl. macros (global route)

   * - R17
     - as R16; R16's stages to placement reused
     - every stage to GDS, views and sign-off: SIGNOFF FAIL, 29 checks passed, slack failed
       on hold in shift mode at FF (clock gates untimed in the ECO's shift view)
     - +6.1 (sign-off, SS)
     - 0
     - 4,051 hold buffers, 221 more in the ECO; sign-off func +9.4 ps at FF, shift -3.7 ps
       at FF on 6 endpoints
     - 0
     - 0 router markers; drc 0 violations
     - 19,622 cells and 3,792 macros (sign-off)
   * - R18
     - as R16; R17's routed database
     - ECO again (clock gates timed in shift mode, macro read clocks hung one level up),
       final, views and sign-off
     - +6.1 (sign-off, SS)
     - 0
     - 4,051 hold buffers, 264 more in the ECO; func +10.0 ps and shift +10.0 ps at FF
     - 0
     - 0 router markers; drc 0 violations
     - 19,625 cells and 3,792 macros (sign-off)
   * - R19
     - release 1.0 from a clean clone (143,142 cells); ECO 1: 1,027 new cells
     - release 1.0 to the views (final +6.1 at SS) and sign-off; ECO 1 spliced and
       routed, TT round passed, FF func round stopped with 520 router markers; with the
       placement corrected, FF func routed clean and left hold at -2.6 ps
     - +6.1 (final stage, SS)
     - 0
     - release 1.0 as R18; ECO 1: 98 hold buffers at FF, -2.6 ps on three new chain
       links
     - 0
     - splice 0 markers; ECO 1 FF func 520 markers, then 0
     - 19,625 cells and 3,792 macros (release 1.0 sign-off, SIGNOFF PASS)
   * - R20
     - ECO 1 on R19's release 1.0 database: 1,027 new cells, 28 inverters, 236 link
       buffers
     - splice with the new nets' names escaped (their parasitics had been dropped) and
       buffered chain links; TT and FF func rounds passed, FF shift stopped with 510
       markers after DRT-1231, and again with a full retry
     - SS not reached in the rounds; +44.0 ps on the new paths at SS after the splice
     - 0
     - FF func 52 hold buffers, -2.4 to +9.8 ps
     - 0
     - splice 0 markers; FF shift 510 markers
     - not signed off
   * - R21
     - ECO 1 as R20 (splice reused): 1,371 cells added in all, 19 moved, 3 resized
     - ECO rounds with ECO 1's own round script (only changed nets routed), final stage,
       views, both sign-off configurations inside one make signoff, release run of ECO 1
     - +3.2 (ECO 1 sign-off, SS)
     - 0
     - +10.0 ps at FF in both modes; the rounds added 62 hold buffers
     - 0
     - 0 markers after every round; drc 0 violations
     - 19,792 cells and 3,792 macros (ECO 1 sign-off, SIGNOFF PASS)
   * - R22
     - release 1.0 (143,133 cells after synthesis) and ECO 1 (1,371 added), fresh clone
     - one make signoff from an empty build folder: synthesis to GDS and views of both
       releases, both sign-off configurations with --record, 15,835 s
     - +6.1 (release 1.0) and +3.2 (ECO 1), sign-off, SS
     - 0
     - +10.0 ps at FF in both modes, both releases
     - 0
     - 0 markers after routing and every round; drc 0 violations
     - 19,625 and 19,792 cells, 3,792 macros (both SIGNOFF PASS; final databases equal R21's)
   * - R23
     - RTL with SATURATED and the LLR buffer's repair, 143,937 cells after synthesis
     - new run from synthesis to GDS and views (ECO stage twice: the first stopped with
       169 markers in its FF func round, the second with ECO 1's round rules), make
       signoff with --record, release run on 9110c4b (31 passed)
     - +5.0 (sign-off, SS)
     - 0
     - +9.3 ps at FF in both modes; 3,923 hold buffers and 188 in the ECO
     - 0
     - 0 markers after routing and every round of the second ECO stage; drc 0 violations
     - 19,743 cells and 3,792 macros (SIGNOFF PASS)
   * - R24
     - as R23 (commit fc52264), fresh clone
     - one make signoff from an empty build folder: synthesis to GDS, views and
       sign-off with --record, 11,329 s
     - +5.0 (sign-off, SS)
     - 0
     - +9.3 ps at FF in both modes
     - 0
     - 0 markers after routing and every round; drc 3 of 3 passed
     - 19,743 cells and 3,792 macros (SIGNOFF PASS; final DEF, netlist and views equal
       R23's)

R01 (model accuracy) and R05 (mutant survivors) are not flow runs. R07's and R08's tree figures
are in their records; R08a and R08b are clock-tree variants that R08c replaced.

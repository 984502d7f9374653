R17: chain stitching fixed, one hold round at 10 ps
===================================================

R17 takes R16's synthesis, floorplan, grid, scan and placement databases, whose inputs
did not change, and builds again from the tree stage on a fresh clone of 5c8b1b5, with
12 threads in every stage. The tree stage reran only because the hold margin lives in
the settings that it reads too, and it gave R16's tree exactly (the same insertion,
skew and slack in every line of its report). In this session R17 reached global route.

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

Open
----

Detailed routing, the ECO, the final database, the views and the sign-off run of R17
were not started in this session: detailed routing needs about 24 GB, as did the R16 ECO
that ran beside it, and the machine has 47 GB. The FF hold that the hold stage leaves
between 7 and 10 ps on placement parasitics is for the ECO's FF rounds to raise on
extracted parasitics.

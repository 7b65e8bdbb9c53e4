Runs
====

Every full run of a level, with the stage it reached. Setup is at the slow
corner and hold at the fast corner, read on the placed database with ideal
clocks and placement parasitics unless the stage says otherwise. Overflow is
from a global route of the placed database that is not kept. Area is the die.
The record of each run, with the tool's lines, the cause and the fix, is in
the level's file named in the last column.
signoff.csv is written by the sign-off command (``signoff run ... --record``)
from a whole sign-off run, and holds that run's main figures. Flat timing
across the levels is in flat_timing.rst.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - die (um)
     - record
   * - cluster
     - 1
     - detailed placement
     - -214.4
     - -766.1
     - -34.2
     - 1,530
     - not routed
     - 104.058 x 145.800
     - cluster/placed.rst
   * - cluster
     - 2
     - detailed placement
     - +97.4
     - 0
     - -40.5
     - 1,560
     - not routed
     - 104.058 x 145.800
     - cluster/placed.rst
   * - cluster
     - 3
     - detailed placement
     - +98.5
     - 0
     - -34.2
     - 0
     - not routed
     - 104.058 x 145.800
     - cluster/placed.rst
   * - cluster
     - 4
     - detailed placement
     - +70.0
     - 0
     - -50.4
     - 0
     - not routed
     - 100.656 x 140.940
     - cluster/placed.rst
   * - cluster
     - 5
     - detailed placement, chains stitched
     - -45.9
     - -0.046
     - -60.1
     - 0
     - not routed
     - 100.656 x 140.940
     - cluster/placed.rst
   * - lsu
     - 1
     - detailed placement
     - not measured
     - not measured
     - not measured
     - not measured
     - not routed
     - 176.472 x 58.860
     - lsu/placed.rst
   * - lsu
     - 2
     - detailed placement
     - +16.5
     - 0
     - -34.4
     - 0
     - not routed
     - 176.472 x 58.860
     - lsu/placed.rst
   * - lsu
     - 3
     - detailed placement
     - +34.5
     - 0
     - -50.5
     - 0
     - not routed
     - 176.472 x 58.860
     - lsu/placed.rst
   * - lsu
     - 4
     - detailed placement
     - +35.0
     - 0
     - -50.5
     - 0
     - not routed
     - 176.472 x 58.860
     - lsu/placed.rst
   * - lsu
     - 5
     - detailed placement, chains stitched
     - -20.7
     - -0.022
     - -59.4
     - 0
     - not routed
     - 176.472 x 58.860
     - lsu/placed.rst
   * - array
     - 0
     - global placement, stopped (RSZ-2008)
     - none
     - none
     - none
     - none
     - not routed
     - scratch views
     - array/placed.rst
   * - array
     - 1
     - detailed placement
     - -160.0
     - -114.9
     - -2.3
     - 0
     - not routed
     - 284.526 x 379.350
     - array/placed.rst
   * - array
     - 2
     - detailed placement
     - +398.0
     - 0
     - -10.0
     - 0
     - not routed
     - 284.526 x 379.350
     - array/placed.rst
   * - array
     - 3
     - detailed placement
     - +309.2
     - 0
     - -2.2
     - 0
     - not routed
     - 284.526 x 379.350
     - array/placed.rst
   * - array
     - 4
     - detailed placement
     - +256.1
     - 0
     - -11.8
     - 0
     - not routed
     - 276.048 x 368.010
     - array/placed.rst
   * - array
     - 5
     - detailed placement, chains stitched
     - +111.8
     - 0
     - -6.6
     - 0
     - not routed
     - 276.048 x 368.010
     - array/placed.rst
   * - cluster
     - 6
     - global route failed (GRT-0116, overflow 189)
     - -
     - -
     - -
     - 189
     - not routed
     - 100.656 x 140.940
     - cluster/route.rst
   * - cluster
     - 7
     - detailed placement failed (DPL-0033)
     - -
     - -
     - -
     - -
     - not routed
     - 100.656 x 140.940
     - cluster/route.rst
   * - cluster
     - 8
     - stopped in placement
     - -
     - -
     - -
     - -
     - not routed
     - 100.656 x 140.940
     - cluster/route.rst
   * - cluster
     - 9
     - stopped in global routing (hold repair stalled)
     - -47.1 after the tree
     - -1.563
     - -4.2 after the tree
     - 0
     - not routed
     - 100.656 x 140.940
     - cluster/route.rst
   * - cluster
     - 10
     - GDS; sign-off run (detailed routing run again from the global route)
     - +16.5 (flow), setup met in sign-off
     - 0
     - -46.9 (sign-off, FF)
     - 0
     - 2 (router), sign-off drc clean
     - 100.656 x 140.940
     - cluster/route.rst
   * - lsu
     - 6
     - stopped in placement
     - -
     - -
     - -
     - -
     - not routed
     - 176.472 x 58.860
     - lsu/route.rst
   * - lsu
     - 7
     - stopped in global routing (setup at the W head)
     - -36.3 after the tree
     - -
     - -
     - -
     - not routed
     - 176.472 x 58.860
     - lsu/route.rst
   * - lsu
     - 8
     - stopped in global routing (hold repair stalled)
     - -19.4 after the tree
     - -
     - -74.1 after the tree
     - -
     - not routed
     - 176.472 x 58.860
     - lsu/route.rst
   * - lsu
     - 9
     - stopped in global routing (hold repair stalled)
     - -36.8 after the tree
     - -0.662
     - -1.8 after the tree
     - 0
     - not routed
     - 176.472 x 58.860
     - lsu/route.rst
   * - lsu
     - 10
     - GDS; sign-off run (detailed routing run again from the global route)
     - -11.8 (flow), -8.1 (sign-off, SS)
     - -0.031 (sign-off)
     - -159.4 (sign-off, FF)
     - 0
     - 0
     - 176.472 x 58.860
     - lsu/route.rst
   * - array
     - 6
     - routed, final report; GDS waits for the partitions
     - +80.0 (flow), -111.9 (sign-off)
     - -0.157 (sign-off)
     - -0.7 (sign-off)
     - 0
     - 0
     - 276.048 x 368.010
     - array/route.rst
   * - array
     - 7
     - GDS with both partitions; sign-off run on the routed partitions' views
     - -29.0 (flow, clock-tree views); setup met in sign-off
     - 0
     - -31.1 (sign-off, FF)
     - 0
     - 0
     - 276.048 x 368.010
     - array/route.rst
   * - cluster
     - 11
     - global route; detailed routing killed for memory, then stopped for time
     - +0.03 (flow, after global routing)
     - -
     - -113.1 (global-route parasitics, FF)
     - 0
     - not routed
     - 100.656 x 140.940
     - cluster/route.rst
   * - lsu
     - 11
     - GDS; sign-off run
     - -44.35 (flow), -48.1 (sign-off, SS)
     - -0.153 (sign-off)
     - -68.2 (sign-off, FF)
     - 0
     - 2
     - 176.472 x 58.860
     - lsu/route.rst
   * - array
     - 8
     - GDS with both partitions' run 10; sign-off run on their routed views
     - -92.34 (flow, on scan_en); -20.3 (sign-off, SS)
     - -0.044 (sign-off)
     - -10.0 (sign-off, FF)
     - 0
     - 0
     - 276.048 x 368.010
     - array/route.rst
   * - cluster
     - 12
     - GDS; sign-off run
     - -2.35 (flow), -7.8 (sign-off, SS)
     - -0.010 (sign-off)
     - -15.4 (sign-off, FF)
     - 0
     - 2
     - 100.656 x 140.940
     - cluster/route.rst
   * - lsu
     - 12
     - GDS; sign-off run
     - +4.9 (flow), -23.7 (sign-off, SS)
     - -0.024 (sign-off)
     - -36.1 (sign-off, FF)
     - 0
     - 0
     - 185.328 x 63.720
     - lsu/route.rst
   * - array
     - 9
     - GDS with both partitions' run 12; sign-off release run
     - -10.34 (flow, on scan_en); +94.7 (sign-off, SS)
     - 0 (sign-off)
     - -5.2 (sign-off, FF)
     - 0
     - 0
     - 279.288 x 372.330
     - array/route.rst
   * - array
     - 10
     - GDS with both partitions' run 12, scan heads in the RTL, then the routed-database ECO; sign-off run before and after the ECO
     - -1.76 (flow, on scan_en); +13.3 (sign-off, SS)
     - 0 (sign-off)
     - -2.0 before the ECO, +9.6 after (sign-off, FF)
     - 0
     - 0
     - 279.288 x 372.330
     - array/route.rst
   * - cluster
     - 13
     - GDS, then the routed-database ECO; sign-off run before and after the ECO
     - +40.4 (sign-off, SS); +40.1 after the ECO
     - 0 (sign-off)
     - -23.1 before the ECO, +5.9 after (sign-off, FF)
     - 0
     - 0
     - 99.306 x 139.050
     - cluster/route.rst
   * - lsu
     - 13
     - GDS, then the routed-database ECO; sign-off run before and after the ECO
     - +5.3 (sign-off, SS); +4.5 after the ECO
     - 0 (sign-off)
     - -11.4 before the ECO, +4.8 after (sign-off, FF)
     - 0
     - 0
     - 182.304 x 62.640
     - lsu/route.rst
   * - array
     - 11
     - GDS with partition runs 13 before their ECO, then its own ECO; not signed off
     - -0.5 (flow, SS, after the ECO)
     - -
     - -1.7 before the ECO, +10.0 after (flow, FF)
     - 0
     - 0
     - not recorded
     - array/route.rst
   * - array
     - 12
     - GDS with partition runs 13 after their ECO, then its own ECO; SIGNOFF PASS
     - +3.4 (sign-off, SS)
     - 0 (sign-off)
     - +3.7 before the ECO, +7.6 after (sign-off, FF)
     - 0
     - 0
     - 276.210 x 368.280
     - array/route.rst
   * - array
     - 12, clock ECO
     - run 12's routed database through the clock ECO and the hold ECO again; SIGNOFF PASS
     - +7.9 (sign-off, SS)
     - 0 (sign-off)
     - -3.4 after the clock ECO, +4.2 after the hold ECO (sign-off, FF)
     - 0
     - 0
     - 276.210 x 368.280
     - array/route.rst
   * - lsu
     - 13, clock ECO
     - run 13's routed database through the clock ECO (25 threshold swaps) and the hold ECO again; SIGNOFF PASS
     - +4.4 (sign-off, SS)
     - 0 (sign-off)
     - -9.8 after the clock ECO, +9.6 after the hold ECO (ECO sessions, FF; +9.6 sign-off)
     - 0
     - 0
     - 182.304 x 62.640
     - lsu/route.rst
   * - array
     - 13
     - GDS on the views of partition runs 13 with the unit's clock ECO, then the clock ECO and the hold ECO; SIGNOFF PASS
     - +9.2 (sign-off, SS)
     - 0 (sign-off)
     - +3.2 routed, -6.1 after the clock ECO, +9.9 after the hold ECO (FF; +9.9 sign-off)
     - 0
     - 0
     - 276.210 x 368.280
     - array/route.rst
   * - array
     - 14
     - run 13 again from its tree step, the H-tree's nets with the tree's non-default rule, spine taps on rows clear of the M6 straps, then the clock ECO and the hold ECO; SIGNOFF PASS; the tap report of the routed wire fails on two H-tree hops below M6 (signoff/pending)
     - +23.7 (sign-off, SS)
     - 0 (sign-off)
     - +3.0 routed, -3.9 after the clock ECO, +8.9 after the hold ECO (FF; +8.9 sign-off)
     - 0
     - 0
     - 276.210 x 368.280
     - array/route.rst
   * - lsu_eco
     - 1
     - release 1.4 write-count ECO on run 13's final database, then the hold ECO; SIGNOFF PASS
     - +5.1 (sign-off, SS)
     - 0 (sign-off)
     - +9.6 (sign-off, FF)
     - not run
     - 0
     - 182.304 x 62.640
     - lsu/eco.rst
   * - array_eco
     - 1, 2
     - release 1.4 ECO on top run 14's final database; stopped in detailed routing on M2 shorts against held release wires
     - not read
     - not read
     - not read
     - not run
     - 3 shorts (try 1), 9 markers (try 2)
     - 276.210 x 368.280
     - array/eco.rst
   * - array_eco
     - 3
     - routed clean, then the hold ECO; sign-off failed on frozen (a release buffer resized) and electrical (``axi_wready``)
     - +11.5 (flat, SS)
     - 0 (flat)
     - +6.7 (flat, FF)
     - not run
     - 0
     - 276.210 x 368.280
     - array/eco.rst
   * - array_eco
     - 4
     - the strobe gates as cells of the patch, reading release 1.3's load-store unit; SIGNOFF PASS
     - +11.5 (sign-off, SS)
     - 0 (sign-off)
     - +8.9 (sign-off, FF)
     - not run
     - 0
     - 276.210 x 368.280
     - array/eco.rst
   * - array_eco
     - 5
     - as try 4, reading the changed load-store unit; SIGNOFF PASS, the tap report fails on the two H-tree hops
     - +11.5 (sign-off, SS)
     - 0 (sign-off)
     - +8.9 (sign-off, FF)
     - not run
     - 0
     - 276.210 x 368.280
     - array/eco.rst
   * - array_eco
     - 6
     - as try 5, with the step htree routing both hops across M6; SIGNOFF PASS, tap report passes
     - +11.9 (sign-off, SS)
     - 0 (sign-off)
     - +8.9 (sign-off, FF)
     - not run
     - 0
     - 276.210 x 368.280
     - array/eco.rst

Hold is not repaired before the clock tree, so the negative hold figures are
the input ports' 50 ps hold budget and the microcode macros' hold time, as
the records show. Run 5 of each level is one clean rebuild from a single
checkout, after the scan chains went into the flow. Clock tree trials of
both partitions are recorded beside their placements (cts_trial.rst) and are
not full runs. From run 6 on, the WNS and hold columns give the stage that
the figure was read at, and the DRC column the router's own violation count.
The top's run 6 was built against views of the partitions' clock-tree
databases.

Two clean ``make signoff`` runs rebuilt every level from an empty build
folder (runs/release.rst): that of commit ``d8aef91`` gave the same
databases as partition runs 13 and top run 12 with its clock ECO, and that
of commit ``3e57f11`` the same netlists and DEF as partition runs 13 with
their ECOs (the load-store unit's with its clock ECO) and top run 14, so
they have no rows of their own. ``make signoff`` at commit ``2ac713d``
built both release 1.4 ECOs on such databases and repeated lsu_eco and
array_eco try 6 (runs/release.rst).

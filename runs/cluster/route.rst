Cluster clock tree and routing
==============================

These runs take the cluster from its placement through the clock tree,
global and detailed routing, fill and GDS. Run 5 is the placement they
start from (placed.rst). Every run used ``make cluster-final`` with six
threads.

.. list-table::
   :header-rows: 1

   * - run
     - started from
     - change
     - outcome
   * - 6
     - run 5 placement
     - own leaf buffer beside each SRAM clock pin
     - global route failed, overflow 189
   * - 7
     - floorplan
     - inner bank column centred, placement blockage in the channel
     - detailed placement failed (DPL-0033)
   * - 8
     - synthesis
     - rows cut from the channel instead, scan ports free in the flow
     - stopped during placement for the budget change of run 9
   * - 9
     - synthesis
     - spine ports 450 ps inside (design review R3-3)
     - stopped in global routing, hold repair stalled
   * - 10
     - run 9 clock tree
     - own repair after global routing, setup only
     - see below
   * - 11
     - synthesis, then the tree again
     - SRAM supply from the core straps, clock tree for M3 wire with smaller
       leaf clusters, detailed routing bounded at 20 passes
     - stopped in detailed routing (killed once for memory, then for time)

Run 6: congestion over the banks
--------------------------------

The tree step finished, and global routing then stopped:

.. code-block:: text

   M2              286783         92128           32.12%             1 /  0 / 120
   M4              299243         62243           20.80%             1 /  0 / 63
   M5              288296         49477           17.16%             0 /  1 / 6
   Total          1256393        372969           29.69%             2 /  1 / 189
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell had zero capacity, over the inner bank column
(x 40 to 70 um, y 90 to 140 um), where M2 and M4 are blocked and no other
horizontal layer is free. The inner column stood flush with the north edge,
so the channel between the columns and the corner above the outer column
formed a pocket with one 20 um mouth at its south end. The placer had put
SRF logic there, and hold buffers and scan links from it ran straight
across the bank (``hold4025`` at x 43.6 um to a scan flop at x 65 um, for
example). At placement the same floorplan had routed without overflow.

The inner column now stands in the middle of the core height, so the
channel opens at both ends, and its rows are cut where the columns face
each other.

Run 7: placement blockage
-------------------------

A placement blockage over the facing part of the channel left the end caps
of the channel's rows under it. Detailed placement failed its own check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (422).
   [ERROR DPL-0033] detailed placement checks failed.

The blockage was replaced by a row halo of 10 um (``MACRO_ROWS_HALO_X``),
half the channel, so the tap cell step never makes those rows.

Run 9: hold repair after the tree and after global routing
---------------------------------------------------------

With the spine ports' new budget, the tree step found no setup violation
and took hold from -82.5 ps to -8.3 ps, adding 5.5% of area. Setup then
read -47.1 ps on input ports, where hold repair had put chains of
HB4xp67 cells: about 40 ps each at FF and 110 to 130 ps at SS. The flow's
repair after global routing removed 125 of those buffers to mend setup,
and its hold repair then stalled at the same figure for over 25 minutes:

.. code-block:: text

   330 |       5 |     356 |            0 |    +0.8% | -48.259 | -502.370 | u_srf/g_bank[3].u_bank/u_ram/wd_in[41]

Bank 3's clock pin hangs on a buffer 38 um from its leaf, and its data
inputs need about 50 ps of hold at every corner. We stopped the run.

Run 10 keeps the tree step's result and replaces the flow's repair after
global routing by our own hook (flow/scripts/grt_repair.tcl), which mends
setup without removing buffers and leaves hold as the tree step left it. A
first attempt with a bounded hold repair (``-max_iterations 150``) was not
bounded and was stopped after 14 minutes.

Run 10
------

Run 10 starts from run 9's clock tree. After global routing (overflow 0),
the hook's setup repair resized 131 cells and removed none:

.. code-block:: text

   final |       0 |     131 |        0 |      0 |     0 |    +0.0% |   28.830 |   -25502.8 |        0.0 |      0 | uop_q\[50\]$_DFF_P_/D
   worst slack max 28.83
   worst slack min -61.57

The first attempt at detailed routing was still running when the previous
pass was landed, and stopped with it. Detailed routing was run again from
the same global-route database (``make cluster-final``, 6 threads), and
repeated the first attempt's counts exactly. It took 3 h 24 min:

.. code-block:: text

   violations after each pass: 11719 1903 1502 128 36 11 4 4 2 2 ... 2 (64 passes)
   violation type: Metal Spacing
       srcs: net:u_srf/bank_rdata\[0\] inst:u_srf/g_bank\[1\].u_bank/u_ram
       bbox = (46.1360, 70.3680) - (46.1600, 70.4160) on Layer M4
   violation type: Metal Spacing
       srcs: net:u_srf/bank_rdata\[128\] inst:u_srf/g_bank\[3\].u_bank/u_ram
       bbox = (82.8560, 43.1040) - (82.8800, 43.1520) on Layer M4

Two markers stay, each an M4 wire 24 nm wide against a bank's obstruction at
its first read-data pin. From the eighth pass on nothing changed, so the
router's default of 64 passes cost about an hour for nothing; the pass
count should be bounded.

The final stage then stopped in the flow's own drop analysis:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (94.788um, 1.488um) - (94.908um, 40.752um), layer: M5.
   [WARNING PSM-0039] Unconnected instance u_srf/g_bank\[3\].u_bank/u_ram/VDD at location (91.216um, 22.272um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The SRAM grid (``flow/scripts/pdn_partition.tcl``) puts M5 straps over
each bank and drops them onto its M4 bars, but those straps stop at the
bank's halo and meet nothing of the core grid, whose M3 and M5 straps run
the same way and are cut around the banks. The banks' supplies are
therefore open, which sign-off's lvs confirms (``VDD`` and ``VSS`` of
``u_srf/g_bank[0].u_bank/u_ram`` reach no port). The fix is a floorplan
change (the core's M5 straps over the banks, joined to their M4 bars), so
a new run from the floorplan. For this pass the flow's drop analysis is left
out of the partitions' final stage and the stage was run again
(``do-6_report do-gds``).

Final stage (supply connections, SLVT swap, extraction):

.. code-block:: text

   vt_swap: 8579 of 30598 cells SLVT (28.0%), setup WNS 56.1 ps
   vt_swap: 1542 swapped to LVT, 0 undone, 7037 of 30598 cells SLVT (23.0%), setup WNS 56.1 ps
   finish report_worst_slack
   worst slack max 16.47
                                   -43.98   slack (VIOLATED)

Own checks on ``6_final.odb`` (``make cluster-holdshare cluster-slvt
cluster-util``):

.. code-block:: text

   PASS hold_share cluster: 8.60% (limit under 10.0%), 382.8 of 4452.8 um2
   PASS slvt_share cluster: 22.99% (limit at most 25.0%)
   FAIL utilization cluster: 53.48% (target 52.0% within 1.0 points), cells 4501.9 um2 and macros 2809.0 um2 in a core of 98.496 x 138.780 um


Hold ECO
--------

Run 10's routed database misses hold at the fast corner. The tree step
repaired hold with placement parasitics, and the wire that routing added
is not repaired by the flow. The worst paths end at bank 3 and on scan
links in output buffer 0, whose capture clocks arrive 105 to 115 ps after
their launch clocks at the fast corner (bank 3's clock pin at 281.7 ps,
the launching register at 167.3 ps). Slower threshold flavours, which keep
the routing, moved the worst hold only from -46.9 to -44.8 ps in a trial
with 550 swaps, since the worst paths are a register and one HB4xp67
already. Hold buffers are therefore needed, and with them new routing.

The hold ECO is a stage of its own (``make cluster-hold-eco``, from
``flow/eco.mk``), and the last stage of ``make cluster-final``. It reads
``6_1_fill.odb`` of the flow variant base and writes ``6_1_fill.odb`` of
the variant holdeco, which then gets the flow's final report and GDS. The
list below is the stage as first tried on run 10; runs/lsu/route.rst (Hold
ECO) describes it as it now stands:

- A child session extracts the database, and the ECO session reads that
  SPEF once per corner. Extraction drops the router's patch shapes from
  the database it has loaded. The first trial, on the top, extracted in the
  editing session, and its router stood at 216,581 violations at 30% of
  its first pass (Top clock tree and routing, Hold ECO trial).
- Fill is removed and every placed cell is locked. ``repair_timing -hold``
  then runs with the flow's 10 ps hold margin and a setup margin of 0 at
  both corners, and only new or resized cells are legalized. Without the
  lock, the resizer's own legalization moved 885 old cells, and 2,525 nets
  had to be routed again instead of 974.
- Every net whose pins changed, or whose cells are new, resized or moved,
  loses its wire. The resizer had already removed the wires of all 974, and
  4 nets with unchanged pins came back without wires as well. The stage
  stops when such nets exceed a tenth of the touched ones.
- Incremental global routing gives the touched nets new guides, and the
  result is kept as ``6_hold_eco_grt.odb``. Detailed routing takes the
  routing arguments that the flow builds from the platform and design
  settings. On ASAP7 that is only the pass limit
  (``DETAILED_ROUTE_END_ITERATION``), since the platform sets no via-in-pin
  layers. The trial's call (``-droute_end_iter 64``) therefore matched the
  flow's call of that time, which run 10's log shows with 64 passes too,
  and the missing arguments were not the cause of its failure.
- Fill is placed again and the supplies are connected. A second child
  session extracts the result and reads hold and setup at both corners.

We tested the stage on a copy of run 10's database in
``build/eco-cluster``, with three threads. The repair took 8 minutes:

.. code-block:: text

   hold_eco_extract: fast hold worst slack -46.9 ps
   hold_eco_extract: 155 endpoints miss hold
   [INFO RSZ-0046] Found 324 endpoints with hold violations.
       final |       3 |       1 |            0 |    +0.7% |   3.603 |   0.000 | u_srf/g_bank[3].u_bank/u_ram/addr_in[7]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   hold_eco: 485 cells added, 0 resized
   hold_eco: 485 cells changed, 974 nets to route again, 0 wires removed

The fast corner's hold before the repair equals sign-off's on run 10,
though the flow counts 155 failing endpoints where sign-off counted 139.
The resizer stayed at -27.3 ps on bank 3's ``wd_in[39]`` from its 40th to
its 320th iteration, and ended 6.4 ps short of the margin on its own
parasitics.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - run 10, extracted
     - after the repair, resizer's estimate
     - after routing, extracted
   * - hold, fast
     - -46.9
     - +3.6 (worse corner)
     - not reached
   * - hold, slow
     - +7.5
     - at least +3.6
     - not reached
   * - setup, slow
     - +16.5
     - not read
     - not reached
   * - setup, fast
     - +213.5
     - not read
     - not reached

Detailed routing did not fit the ECO's budget:

- Pin access covers the whole block every time, 11 to 18 minutes at two
  or three threads.
- With guides on every net, the first pass visited the whole die and
  stood at 906 violations at 30% after 15 minutes (10.6 GB). Run 10's own
  first pass had 2,580 there. We stopped it.
- With guides only on the 974 touched nets (7,096 guides against
  308,039), the first pass took the same time and stood at 917 at 30% and
  1,472 at 60%. At 70%, after 39 minutes, the router stopped on a pin of an
  untouched net:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_srf/u_landing_fifo/g_entry\[13\].entry\[18\]$_DFF_P_/SE does not have access point

  Since the guides changed neither the time nor the count, the stage keeps
  them on every net.
- A single pass in the router's marker-driven mode (``-single_step_dr``,
  then ``drt::step_dr`` with ripup mode 0) finished at once and routed
  nothing, because an unrouted net makes no marker. With
  ``-no_pin_access`` the router crashed while reading the guides.

A first pass over the die costs 50 minutes or more at three threads here,
however small the change, and the stage has not yet routed to the end. The
routed result, its extracted slack, the final report and GDS of the
variant, and sign-off's figure on it are still open, and so is DRT-1231,
which may stop the stage's own run as well.


Run 11
------

Run 11 carries three changes, each from a fault that run 10's sign-off or
its layout showed.

- SRAM supply. Run 10's SRAM grid put M5 straps on the banks' M4 bars and
  joined nothing of the core grid, whose M3 and M5 straps also run north to
  south and were cut around the banks, so every bank's VDD and VSS was open
  (sign-off grid, lvs, macros, ir). The banks obstruct only M1 to M4, so
  the core's M5 straps now run on over them, and the macro grid only drops
  vias from those straps onto the bars (``flow/scripts/pdn_partition.tcl``).
  ``check_power_grid`` on the floorplan: "All shapes on net VDD are
  connected", and the same for VSS.
- Clock wire estimate. The global router holds only the tree's inner nets
  to the clock layers (M4 and up); leaf nets go on the signal layers, mostly
  M2 and M3. Run 10's tree was built for M5's 19 ohm/um, and its leaf nets
  under the stream buffers' slot gates, up to 60 um across, reached 162 ps
  of clock-pin slew at TT. The tree is now built for M3 (36 ohm/um), with
  leaf clusters of at most 12 sinks within 20 um.
- Detailed routing stops after 20 passes (run 10 kept 2 markers from its
  8th pass to its 64th, about an hour).

The tree step, with the hook's repair:

.. code-block:: text

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -sink_clustering_size 12 -sink_clustering_max_diameter 20
   [INFO RSZ-0046] Found 3525 endpoints with hold violations.
       final |       5 |      56 |            0 |    +5.7% | -18.554 | -952.782 | rst_n_q$_DFF_P_/D
    214.80 setup skew
   worst slack max -8.27
   worst slack min -18.75

After global routing (overflow 0) and the hook's setup repair, hold read
-113.1 ps at FF with global-route parasitics, on output buffer 0's slot
registers behind their slot gate. The capture clock arrives 213 ps after
the launch clock (``u_comm/received_word``, behind the receive gate). The
largest parts are the wire from ``clkbuf_1_1__f_clk`` to the leaf buffer
(60.1 ps, 180 ps slew, 25.5 fF of wire to ten loads), that leaf buffer's
net to four slot gates 39 um away, and the last leaf net (62.9 ps). The
tree builder's own delay model saw these branches as balanced, so the
smaller clusters and the M3 estimate did not remove the miss. The hold ECO
above is the repair for it once it routes in reasonable time.

Detailed routing (six threads) reached 11,138 violations after its first
pass and 1,989 after its second. It was then killed by the kernel for
memory (``Out of memory: Killed process 27382 (openroad.bin)``, 12 GB),
while two detailed routes, a hold ECO trial and the top's sign-off shared
the machine's 47 GB. It was started again from the global-route database
and stopped by hand during its first pass, since it could not finish with
time left for the final stage and sign-off. Run 11 has no routed database.


Run 12
------

Run 12 is the first partition run with the scan chains re-ordered by clock
leaf after the tree, and it carries four more changes (commit f1f69f0):

- Port registers. After global placement every register that a port
  reaches through buffers alone is moved to its pin, and detailed placement
  legalizes it there (298 registers, the farthest 43.6 um away before,
  ``ld_data_q[16]``).
- Placement density. The target is the design's own density plus a tenth
  of the rest (0.569 here) instead of the flow's 0.62.
- Leaf split. Every leaf clock net whose registers span more than 16 um
  (half-perimeter) gets copies of its buffer, fed from the same net and
  placed at the centre of each group (36 of 149 leaves, 41 copies; the
  widest leaf spanned 28.6 um).
- Clock gates moved to the centre of their registers before the tree. On
  the load-store unit's placement this gave the same database as without
  it, since global placement had already put the gates there.

The tree step, with the re-order and the hook's repair:

.. code-block:: text

   leaf_split: 149 leaves, 36 over 16.0 um split with 41 buffer copies; widest leaf before 28.6 um
   scan_restitch: 4258 flops on 2 chains, 0 link buffers removed
   [INFO RSZ-0046] Found 969 endpoints with hold violations.
       final |      14 |       0 |            0 |    +2.7% | -40.239 | -1634.619 | uop_q[17]$_DFF_P_/D
   worst slack max -26.38
   worst slack min -37.71

Run 11's tree step found 3,525 endpoints with hold violations and added
5.7% of area. After global routing (overflow 0, 30.2% of the resources)
and the hook's repair, setup read -1.5 ps and hold -18.3 ps with
global-route parasitics (run 11: +0.03 and -113.1 ps).

Detailed routing (seven threads, beside the load-store unit's) took
2 h 49 min, 12.2 GB at its peak, and stopped at its 20-pass limit with the
two markers of run 10, at the first read-data pin of banks 1 and 3:

.. code-block:: text

   violations after each pass: 11344 2046 1479 118 21 5 4 2 2 2 2 2 2 2 2 2 2 2

Final stage and own checks on ``6_final.odb``:

.. code-block:: text

   vt_swap: 1878 swapped to LVT, 0 undone, 6642 of 28881 cells SLVT (23.0%), setup WNS -7.8 ps
   Percentage drop  : 0.65 %      (VDD)
   Percentage drop  : 0.54 %      (VSS)
   PASS hold_share cluster: 4.37% (limit under 10.0%), 187.5 of 4294.1 um2, 1850 holdN cells
   PASS slvt_share cluster: 22.98% (limit at most 25.0%)
   PASS utilization cluster: 52.32% (target 52.0% within 1.0 points), cells 4343.2 um2 and macros 2809.0 um2 in a core of 98.496 x 138.780 um
   scan_shift: spa_cluster, 2 chains, 4258 flops, balance ok 0.8%
   scan_shift: PASS

.. image:: routed.png

Sign-off (``signoff run signoff/cluster.toml -j 6 --record``):

.. code-block:: text

   PASS  grid, lvs, macros   (failed only on run 10's stale pending rows, which are now removed)
   PASS  ir           drop/VDD 0.32929 % (at most 1), drop/VSS 0.28843 %
   PASS  drc, equiv, rtl, gatesim, bench, coverage, mutants, power (17.92 mW at TT), structure, crossings
   OPEN  slack        hold/func/FF: -0.015354 ns, uop_data[61] to uop_q[61]$_DFF_P_/D; 47 of 8904 endpoints miss
   OPEN  slack        setup/func/SS: -0.007839 ns, scan_in[0] to cfg_count_q[0]$_DFF_P_/SI; 2 of 8904 endpoints miss
   OPEN  slack        output_hold/func/FF: -0.008376 ns, uop_q[17]$_DFF_P_/QN to scan_out[0]; 18 of 105 endpoints miss
   OPEN  clocks       slew/func/TT: 95.924 ps (at most 60), u_srf/g_output[1].u_buffer/g_slot[2].slot_high[12]$_DFF_P_/CLK; 13 of 4258 pins over
   PASS  clocks       port_skew/func/SS/clk: 0.040634 ns (at most 0.0625)
   OPEN  electrical   slew/func/SS: 13 pins over; worst u_srf/g_bank[1].u_arbiter/_411_/A1 0.351 ns (at most 0.32)
   OPEN  routing      rules/Metal_Spacing/M4: 2 (bank_rdata[0] of bank 1, bank_rdata[128] of bank 3)

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 10
     - run 12
   * - hold at FF
     - -46.9 ps, 139 endpoints
     - -15.4 ps, 47 endpoints
   * - setup at SS
     - +7.0 ps
     - -7.8 ps (scan_in[0], 2 endpoints)
   * - clock-pin slew at TT
     - 161.9 ps, 91 pins
     - 95.9 ps, 13 pins
   * - slew pins over 0.32 ns at SS
     - 36
     - 13
   * - SRAM supply (grid, lvs, macros, ir)
     - open
     - joined, drop 0.33% and 0.29%
   * - hold buffers, utilization
     - 8.60%, 53.48%
     - 4.37%, 52.32%

The SRAM supply fix of run 11 is confirmed at sign-off. What remains is
hold at the input registers behind ``uop_data`` and at the scan output,
the 13 slowest clock pins under the output buffers' slot gates, and the
two M4 markers at the banks' first read-data pin, which neither run 10 nor
run 12 removed within the pass limit. The hold ECO (runs/lsu/route.rst,
Hold ECO) is not yet run on this database.

Hold ECO on run 12
~~~~~~~~~~~~~~~~~~

The hold ECO stage (runs/lsu/route.rst, Hold ECO) was first run on a copy
of run 12's filled database (``make cluster-hold-eco
HOLD_ECO_HOME=build/eco-cluster12 HOLD_ECO_CORES=4``). The whole stage,
repair, routing, extraction, final report and GDS, took 17 minutes:

.. code-block:: text

   hold_eco: 28 cells added, 0 resized
   hold_eco: 28 cells changed, 56 nets to route again, 0 wires removed
   hold_eco_scratch: 28986 nets held with 115425 shapes and 9248 patches, 56 nets to route
   hold_eco_route: round 1, 56 nets, 0 violations left, 5.9 minutes so far

The repair stopped at ``uop_q[61]``, an input register behind
``uop_data[61]``, from its 10th iteration on, since more hold delay there
would break setup at SS. Sign-off on that result (``--out
build/signoff-cluster12eco``, not recorded) read hold -15.3 ps at FF on 46
endpoints (before: -15.4 ps on 47) and output hold -4.0 ps (before:
-8.4 ps). Its routing check found three corner-spacing markers that run 12
did not have, and its sampled DRC deck two of them:

.. code-block:: text

   Corner Spacing/M2: g_lrf[5].u_lrf/net2536 and net4873 at 18.029 105.471 um
   Corner Spacing/M3: u_srf/g_bank[2].u_arbiter/_007_ and u_srf/g_bank[2].u_arbiter/_032_ at 83.079 105.738 um
   Corner Spacing/M3: u_srf/u_store_buffer/_0034_ and u_srf/u_store_buffer/_0313_ at 77.571 119.172 um
   fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (18.03, 105.47)
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (83.08, 105.74)

Each marker pairs a rerouted net (``net4873``, ``_007_``, ``_0034_``) with
a held one. The rule is the platform LEF's ``LEF58_CORNERSPACING
CONVEXCORNER ... SPACING 0.02`` on M2 and M3. At the first marker the
M2 enclosure of ``net4873``'s new VIA12 ends 3 nm left of and 18 nm above
the M2 enclosure of a VIA23 of ``net2536``, so the corners stand 18.2 nm
apart. We read the three places from the trial's final DEF with the
router's checker (``drt::check_drc`` on a box of 6 um round each). With
both nets regular it reports all three. With only the held neighbour turned
into special wiring, as the scratch session does, it reports none of them.
The router therefore does not apply corner spacing between a regular net
and special wiring, and the scratch session could not see these rules.
Holding the neighbours as obstructions instead does make the checker apply
the rule, but to each rectangle on its own, so wire ends and via enclosures
gave four false corner markers beside the three real ones. Holding every
net that way would bar the router from legal places, so we did not.

The routing session now checks each round on the spliced database, where
every net is regular again, with the router's checker in a child session
(``hold_eco_check.tcl``) over the round's guides and 3 um round them. The
checker works in tiles of 7 routing cells, and two details mattered:

- At the flow's cells of 0.57 um, the check of the whole die grew past
  23 GB and was killed by the kernel twice. With cells of 1.71 um (tiles of
  12 um) the same check took 116 s and 8.4 GB at three threads.
- At tile edges the checker reports false markers (302 over the first
  trial's die at the flow's cells, none of them real). A marker on a net of
  the round counts as it is when it lies at least 0.5 um inside its tile,
  and otherwise only if a second check, on cells scaled so that it lies
  inside a tile, finds it again. Tried at the flow's cells on the first
  trial's database, the check kept the corner-spacing markers at 77.57,
  119.17 um and 83.08, 105.74 um and dropped five false markers of
  ``u_srf/u_load_buffer/net2274`` at the tile edge at x = 75.8 um. At the
  12 um tiles it found the three markers of the first trial again, on the
  second trial's first round.

A marker of the check sends the round's own nets into the next round. Its
held nets are from then on shown to the scratch router as obstructions as
well as special wiring, which makes the router keep corner spacing to
them. Only those few nets get the copies, since obstructions are checked a
rectangle at a time and bar a little more than the rule at wire and via
junctions.

We ran the stage again on a fresh copy of run 12
(``make cluster-hold-eco HOLD_ECO_HOME=build/eco-cluster12b``, three
threads). The repair and the first round gave the same 28 HB4xp67 cells,
56 nets and routed DEF as the first trial, byte for byte. The first
session's check was killed for memory at the flow's cells. After that
change the routing session was started again from its second round
(``HOLD_ECO_FIRST_ROUND=2``, which takes round 1 from its routed DEF), with
a first version of the rounds that routed both nets of each marker again:

.. code-block:: text

   hold_eco_check: 41 markers in the box, 3 on nets of the round
   hold_eco_route: round 1, 56 nets, 0 router violations, 3 check markers on them, 2.1 minutes so far
   hold_eco_route: round 2, 6 nets, 0 router violations, 2 check markers on them, 5.2 minutes so far
   hold_eco_route: round 3, 4 nets, 0 router violations, 0 check markers on them, 8.1 minutes so far

Round 2 left two new corner-spacing markers, each between a pair's held
net and its next neighbour (``net2536`` against ``g_lrf[5].u_lrf/_099_``
on M3, ``_032_`` against ``u_srf/g_bank[2].bank_request[1]`` on M2). On the
load-store unit the same version did not settle in five rounds, which led
to the obstruction copies above. Sign-off's routing check on this second
trial (``--only routing -j 1 --out build/signoff-eco2-routing``, 861 s)
found only the two M4 markers of run 12.

The third trial, in ``build/eco-cluster12c``, took the repair and round 1
of the second and routed from round 2 on with the stage as it now stands,
followed by the flow's final report and GDS:

.. code-block:: text

   hold_eco_route: round 1, 56 nets, 0 router violations, 3 check markers on them, 0.0 minutes so far
   hold_eco_scratch: 3 held nets shown to the router by 226 obstructions
   hold_eco_route: round 2, 3 nets, 0 router violations, 0 check markers on them, 2.0 minutes so far
   hold_eco: routing took 2.0 minutes in 2 rounds, check left 0 markers, the scratch router 0
   hold_eco: worst slack (ps)      before    after
   hold_eco:   slow   setup       -2.3     -2.4
   hold_eco:   slow   hold         1.6     12.7
   hold_eco:   fast   setup      216.5    216.5
   hold_eco:   fast   hold       -12.1    -11.6
   hold_eco:   endpoints missing hold  53       49

Round 2 routed ``net4873``, ``_007_`` and ``_0034_`` again beside their
held neighbours shown as obstructions, and the check found nothing. The
stage was not run in one piece in this form. From its parts it takes about
22 minutes at three threads: the repair 4 minutes, the first round 8
minutes and its check 2, round 2 and its check 2, fill and extraction 2,
and the final report and GDS 5.

Sign-off on the third trial (``signoff run build/eco-cluster12c/cluster.toml
--only routing,slack -j 3 --out build/signoff-eco2c``) found only the two M4
markers of run 12, and no slack worse than run 12's:

.. code-block:: text

   OPEN  slack        31 of 36 items passed, 256 s
   OPEN  routing      5 of 6 items passed, 430 s
           fail rules/Metal_Spacing/M4: 2 in .../signoff-eco2c/routing/violations.txt: inst:u_srf/g_bank[1].u_bank/u_ram and u_srf/bank_rdata[0] at 46.148 70.392 um, inst:u_srf/g_bank[3].u_bank/u_ram and u_srf/bank_rdata[128] at 82.868 43.128 um

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - first trial
     - third trial
   * - cells added, nets routed
     - 
     - 28 HB4xp67, 56 nets
     - 28 HB4xp67, 56 + 3 nets in 2 rounds
   * - check markers left, scratch router violations
     - 
     - not checked, 0
     - 0, 0
   * - sign-off routing markers
     - 2 (M4, bank pins)
     - 5 (the 2 and 3 corner spacing)
     - 2 (the same M4 pair)
   * - setup at SS, TT, FF (func)
     - -7.8, +134.5, +208.4 ps
     - -7.8, +134.5, +208.4 ps
     - -7.8, +134.5, +208.4 ps
   * - hold at SS, TT (func)
     - +1.5, +2.0 ps
     - +12.7, +11.3 ps
     - +12.7, +11.3 ps
   * - hold at FF (func and shift)
     - -15.4 ps, 47 endpoints
     - -15.3 ps, 46 endpoints
     - -15.3 ps, 46 endpoints
   * - output hold at FF
     - -8.4 ps, 18 endpoints
     - -4.0 ps, 15 endpoints
     - -4.0 ps, 15 endpoints
   * - hold-buffer share (own check)
     - 4.37%
     - not read
     - 4.43%
   * - stage time
     - 
     - 17 min at four threads
     - about 22 min at three threads (estimated from its parts)

Sign-off's DRC deck on the third trial (``--only drc -j 3 --out
build/signoff-eco2c-drc``, 786 s) passed on its default draw of 36 of the
die's 165 windows. The first trial's run also used the default draw and
found two of the three markers. Whether both draws cover the same windows
was not checked. The deck was not run on the second trial: at one thread
it took 5 minutes a window, and we stopped that run after the first.

The hold figure is still set by the input registers behind ``uop_data``,
whose clock arrives late, so the ECO moves hold at FF by 0.1 ps. Its worth
on the cluster is in output hold and the corners' other endpoints. Every held net that a
marker names gets obstruction copies, so a marker beside a held net can
still need one more round, and the stage fails when six rounds leave any.

ECO against sign-off's constraints on run 12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage now repairs slew and capacitance ahead of hold and times both in
sign-off's own modes (runs/lsu/route.rst, ECO against sign-off's
constraints). Two trials on a copy of run 12 shaped it.

The second trial (no parasitics source, every corner in one timing
session) routed clean in two rounds, and the stage then stopped itself:

.. code-block:: text

   hold_eco:   func  setup      slow        -5.7     -8.9
   hold_eco:   func  slew_pins  slow          13        8
   hold_eco:   func  worst_slew slow       351.0    407.1
   Error: hold_eco_route.tcl, 271 hold_eco: the ECO broke setup: func setup at slow from -5.7 to -8.9 ps

The setup path, ``scan_in[0]`` through three HB4xp67 to
``cfg_count_q[0]/SI``, was the same as run 12's, and its register and
cells were untouched. The port budget had moved with its reference
register, which the SDC takes from every corner that is loaded: sign-off
picked ``g_input[2].u_buffer/g_slot[0].slot[0]`` (276.0 ps at SS), the
stage's one session ``g_slot[2].slot[22]`` (277.4 ps). The stage now
times each corner in a session of its own, and its figures before the
repair then equal sign-off's. The slew got worse because the resizer had
timed its new nets with no wire (``EST-0027``): the buffers that it put on
the nets into the bank arbiters were sized for no wire, and once routed
the arbiter inputs and one new buffer (``u_srf/wire4857``) stood at 394
to 407 ps.

The stage as it now stands ran to the end on a fresh copy of run 12
(``make cluster-hold-eco`` in a work folder of its own, three threads, on a
machine with a load of about 20) in about an hour, 38 minutes of it
routing:

.. code-block:: text

   hold_eco: 1878 cells swapped to LVT as in the final stage
   hold_eco_extract: routed over estimated slew on 12955 pins: median 1.117, 95% 1.442, highest 3.189 (u_srf/g_bank\[1\].u_bank/u_ram/wd_in[38] 251.9 ps routed, 79.0 ps estimated)
   hold_eco: routed slew up to 3.189 times the estimate on 12955 pins, margin 69%
   hold_eco: 6 nets over a slew or capacitance limit to repair
   hold_eco: slew and capacitance repair added 12 cells and resized 5
   hold_eco: 36 cells added, 5 resized
   hold_eco: 1 untouched nets given their wires back after global routing
   hold_eco_route: round 1, 76 nets, 1 router violations, 15 check markers on them, 21.6 minutes so far
   hold_eco_route: round 2, 12 nets, 0 router violations, 2 check markers on them, 35.4 minutes so far
   hold_eco_route: round 3, 1 nets, 0 router violations, 0 check markers on them, 38.1 minutes so far

The 13 slew pins lie on six nets, into the bank arbiters and two slot
gates' enables. They took 12 buffers (BUFx2 to BUFx5), and five drivers
were sized up (two AND3 and an AO32 in the stream buffers, two BUFx2 to
BUFx5). The hold repair added 24 HB4xp67 and stopped again at ``uop_q[61]``
(RSZ-0064).

.. list-table::
   :header-rows: 1

   * - figure (stage's per-corner timing, func)
     - run 12
     - after the ECO
   * - setup at SS, TT, FF (ps)
     - -7.8, 134.5, 208.4
     - -8.1, 132.6, 209.5
   * - hold at SS, TT, FF (ps, failing endpoints with outputs)
     - 1.5, 2.0, -15.4 (65)
     - 11.8, 10.6, -13.9 (61)
   * - slew pins over 320 ps at SS
     - 13 (worst 351.0 ps)
     - 0
   * - capacitance pins over the limit
     - 0
     - 0
   * - cells added, resized
     -
     - 12 buffers and 24 HB4xp67, 5 resized
   * - nets routed, check markers left
     -
     - 76 + 12 + 1 in 3 rounds, 0

Setup at SS stays on ``scan_in[0]`` to ``cfg_count_q[0]/SI``, 0.3 ps
lower, within the stage's 1 ps guard. Hold at FF is still set by the
``uop_data`` input registers.

Sign-off on the result (``signoff run signoff/cluster.toml --only
slack,electrical,clocks,routing,lvs -j 2 --out build/signoff-eco-cluster``;
its clocks check was stopped unfinished):

.. code-block:: text

   fail setup/func/SS: -0.008073 ns (at least 0), scan_in[0] to cfg_count_q[0]$_DFF_P_/SI; 2 of 8904 endpoints miss, by 0.01095 ns in all
   fail hold/func/FF: -0.013859 ns (at least 0), uop_data[61] to uop_q[61]$_DFF_P_/D; 42 of 8904 endpoints miss, by 0.2609 ns in all
   fail output_hold/func/FF: -0.006581 ns (at least 0), u_comm/tx_data[7]$_DFF_P_/QN to xsw_tx_data[7]; 19 of 105 endpoints miss, by 0.0627 ns in all
   fail pending/*: nothing fails under the pending row cluster:electrical: remove the row

Slew and capacitance pass at every corner, and so does lvs, so the pending
row for electrical must go. The routing check found only run 12's two M4
markers at the banks' first read-data pin. Setup at SS misses on the same two endpoints as
run 12 (-7.8 and -2.3 ps before, -8.1 and -2.9 ps after). Hold at FF went
from -15.4 ps on 47 endpoints to -13.9 ps on 42, and output hold from
-8.4 ps on 18 to -6.6 ps on 19, now on ``xsw_tx_data[7]``. The output miss
on one more port was not looked into.

Run 13
------

Run 13 carries the partition tree step of the run 13 tree trials
(cts_trial.rst, Run 13 tree, second round), its outline from run 12's
routed area at 52% (core 97.146 x 136.890 um, die 99.306 x 139.050 um,
13,808 um2 against the 14,600 um2 goal) and a row between the banks of a
column. It was built first on branch ``run13`` and built again from a
clean build folder on main (``make cluster-abstract``, six threads), which
gave the same routed database: the ECO below read the same setup and hold
at every corner as the first build's sign-off.

Detailed routing took 42 min at six threads, 11.9 GB at its peak, and ended
clean after its 7th pass (run 12 left two M4 markers at the banks' first
read-data pin):

.. code-block:: text

   violations after each pass: 10215 1650 1205 41 2 2 0

Sign-off of the routed database (``signoff run signoff/cluster.toml
--record``, first build): routing and clocks pass (TT clock-pin slew 21.1 ps,
run 12 95.9 ps); setup at SS +40.4 ps; hold at FF -23.1 ps on 69 endpoints
(a stream-buffer slot to bank 2's ``wd_in[10]``), at TT -8.8 ps; output
hold at FF -5.0 ps on 55 of 105 outputs; slew over 0.32 ns on 3 pins at SS
(a slot gate's enable, 0.3362 ns) and 40 at FF; drop 0.28% and 0.32%.

Run 13, ECO
-----------

The routed-database ECO (``make cluster-hold-eco``, three threads) was run
three times on run 13:

.. list-table::
   :header-rows: 1

   * - ECO
     - setup at SS
     - hold at FF (endpoints)
     - outcome
   * - hold repair with no setup margin (first build)
     - +40.4 to -19.0 (18 endpoints)
     - not read
     - the stage's setup guard stopped it
   * - 20 ps setup margin
     - +40.4 to +38.5
     - -23.1 (124) to -5.1 (60)
     - routed clean; the repair left every output port under its budget
       (``xsw_tx_data[27]`` -5.1 ps) and stalled at -0.7 ps on four
       registers fed by input ports (``ld_valid_q``, ``cfg_valid_q``,
       ``uop_valid_q``, ``uop_q[79]``)
   * - 20 ps setup margin and the endpoint hold step
     - +40.4 to +40.1
     - -23.1 (124) to +5.9 (0)
     - kept: routed in 19.8 min in 4 rounds, 0 markers

The resizer's hold repair put no cell in front of an output port and
stalled on the four paths from input ports, while those endpoints had 106
to 175 ps of setup at SS (read on the second ECO's result). The endpoint hold step (flow/scripts/
hold_eco.tcl, Endpoint hold) puts an HB1xp67 in front of each such
endpoint, one per round, while setup at SS keeps the margin plus three
times the missing hold. The kept ECO's own figures (sign-off's modes and
extraction, hold_eco_route.log):

.. code-block:: text

   hold_eco: endpoint hold step added 126 delay cells (outputs, before the repair)
   [INFO RSZ-0032] Inserted 203 hold buffers.
   hold_eco: endpoint hold step added 83 delay cells (after the repair)
   hold_eco: 421 cells changed, 815 nets to route again, 398 wires removed
   hold_eco: routing took 19.8 minutes in 4 rounds, check left 0 markers, the scratch router 0
   hold_eco: figure (ps, pins)              before    after
   hold_eco:   func  setup          slow       40.4     40.1
   hold_eco:   func  hold           fast      -23.1      5.9
   hold_eco:   func  hold           typ        -8.8     16.5
   hold_eco:   func  hold_endpoints fast        124        0
   hold_eco:   func  slew_pins      slow          3        0
   hold_eco:   func  slew_pins      fast         40        0
   hold_eco:   shift hold           fast       -1.5      8.3

Own checks on the ECO's ``6_final.odb``:

.. code-block:: text

   PASS hold_share cluster: 3.80% (limit under 10.0%), 155.6 of 4096.5 um2, 1422 holdN cells and 209 other HB cells
   PASS slvt_share cluster: 22.64% (limit at most 25.0%)
   PASS utilization cluster: 52.31% (target 52.0% within 1.0 points), cells 4146.8 um2 and macros 2809.0 um2 in a core of 97.146 x 136.890 um
   scan_shift: PASS

.. image:: routed.png

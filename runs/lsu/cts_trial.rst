Load-store unit clock tree trial
================================

After the fourth placement we ran the clock tree step once with the same
hooks as the cluster (flow/scripts/cts_pre.tcl and cts_post.tcl). It is a
trial, and nothing downstream uses its database. The output hold budget
changed from 60 to 90 ps between the placement and this step, and the hook
reads the SDC as it stands, so the placement was timed with 60 ps and this
step with 90 ps. The cluster trial used 60 ps.

.. code-block:: text

   make lsu-cts lsu-cts-report

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clock latency at the sinks (ps)
     - 250.0 to 367.5
     - 157.0 to 247.0
   * - latency spread (ps)
     - 117.5
     - 90.0
   * - setup WNS (ps)
     - -86.0 (91 endpoints)
     - +33.7
   * - hold WNS (ps)
     - -53.7 (677 endpoints)
     - -79.3 (879 endpoints)

The database holds 1,400 HB4xp67 cells named as hold buffers, 142.9 um2 or
3.3% of the standard-cell area. The repair's own log counted 934:

.. code-block:: text

   0 | 0 |   0 | 0 | +0.0% | -137.665 | -74086.578 | u_lanes/index_word[83]$_DFF_P_/D
   final | 0 | 934 | 0 | +2.7% | -70.439 | -39688.820 | u_lanes/index_word[83]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

We did not find the cause of the difference between the two counts.

Findings
--------

- The worst setup paths run from ``axi_wready`` to the enables of the clock
  gates ``u_wr/u_w/u_skid_gate`` and ``u_head_gate`` (-86.0 and -83.2 ps).
  A gate is clocked at the root of its branch, well ahead of the mean
  register arrival that the port budget counts from, so an input that
  reaches a gate enable without a register loses the difference. These paths
  had 51.7 ps at placement with ideal clocks.
- Hold misses remain at inputs (``mem_ix_data`` to ``u_lanes/index_word``,
  -79.3 ps at FF) and at outputs (``u_wr/u_w/data`` to ``axi_wdata``, -65.8
  ps at SS). The latency spread of about 120 ps puts many port registers far
  from the mean arrival that the budgets assume, and sign-off holds them to
  30 ps of it. The tree must balance the port registers to the mean before
  the budgets can close.
- The macro clock pins joined ungated leaves 5.7 to 12.7 um away.

Not done: routing, extraction, and any tree balancing beyond the stock
builder.


Run 13 tree
-----------

For run 13 we rebuilt the partition trees with the same scripts as the
cluster (runs/cluster/cts_trial.rst, Run 13 tree) and judged them at global
routing. Every trial starts from a new placement made with the committed
flow (run 12's synthesis, placement density addition 0.02) and ends after
global routing, at three threads. Run 12's own ``5_1_grt`` database is
measured in the same way.

The tree-step changes of these trials (``flow/scripts/cts_tree.tcl`` and
its callers) are kept on the branch ``run13`` and are not yet in the flow of
``main``. The cluster gains on hold, clock-pin slew, port registers and
area, but its scan links lose setup at SS (-15.4 to -39.0 ps at global
routing) and its latest arrival stays over the 300 ps share. The load-store
unit loses hold endpoints and clock-pin slew. The next run takes the changes
only with the lsu's late input leaves explained and both outlines shrunk to
the smaller cell area, since both utilizations fall under the band.

Causes in run 12
~~~~~~~~~~~~~~~~

Read at SS with global-route parasitics on run 12's global-route database:

- The 167 clock gates form the builder's macro tree, grouped four to a net
  within 67 um, and the 1,111 registers outside them its register tree.
  Four delay buffers stand at the register root, and the root buffer's input
  sees the clock at 136 ps. The gates' clock pins spread from 168 to 256 ps,
  and 135 of the 167 gates clock registers spread over more than 32 um (up
  to 78 um).
- The register tree's eight branch nets carry 13 to 25 leaf buffers each,
  with 100 to 233 um of guides. The lane input registers ``store_word`` sit
  at the north edge, far from these branches, and were clocked up to
  52.8 ps after the mean at FF.
- The register files' clock buffers hung on branch nets and were the
  latest sinks (414.1 ps at ``u_wr/u_buffer_low`` rclk).
- Every clock buffer is a BUFx24: 1,337 of them, 585 um2 or 12% of the
  cell area, more than the 131 um2 by which the cell area had to come down.

Changes
~~~~~~~

The changes are those listed in the cluster's record. Here the gate clones
add 205 gates, 372 gated subtree roots come out, and 1,296 of the 1,304
leaf buffers become BUFx8.

Trials
~~~~~~

Each trial ran ``make cts grt`` of the flow on a copy of the placement, as
in the cluster's record, and the figures come from the same reports. The
trials that reached global routing:

- Trial 5: the scripts as left, without the step that gives a register on a
  branch net a leaf of its own (it finds none here). The tree step's report
  lines of the scripts as left were checked against trial 5's by running
  the post-tree hook again on the same post-tree snapshot. Every line
  matched. The database itself was not built again.
- Trial 8: without the gates' feeds as port leaf feeds and with early port
  leaves stepped back a level.
- Trial 9: trial 5 with that step back.

Trial 1 was stopped in global routing, and trials 2 to 4, 6 and 7 in the
tree step, for faults in the port leaf choice or for port leaves that
overshot. Figures in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - trial 5
     - trial 8
     - trial 9
   * - late clock arrival at SS, earliest to latest (ps)
     - 265.7 to 414.1
     - 247.6 to 401.8
     - 271.7 to 427.3
     - 202.1 to 423.8
   * - late clock arrival at FF (ps)
     - 164.5 to 288.2
     - 154.8 to 267.2
     - 167.3 to 278.3
     - 127.3 to 281.9
   * - mean register arrival at SS and FF (ps)
     - 314.1, 198.9
     - 287.0, 180.1
     - 290.7, 182.9
     - 290.7, 182.4
   * - input registers against the mean at SS (ps)
     - -23.7 to +52.3
     - -54.5 to +48.2
     - -37.4 to +72.0
     - -100.8 to +61.6
   * - input registers against the mean at FF (ps)
     - -15.1 to +52.8
     - -34.7 to +44.6
     - -20.8 to +65.2
     - -62.6 to +50.1
   * - input registers after the mean at FF (of 934)
     - 301
     - 286
     - 373
     - 229
   * - port register skew at SS and FF (ps, bar 62.5)
     - 52.3, 52.8
     - 54.5, 44.6
     - 72.0, 65.2
     - 100.8, 62.6
   * - clock-pin slew at TT, worst (ps) and pins over 60
     - 69.7, 25
     - 84.0, 6
     - 68.6, 6
     - 82.5, 1
   * - setup WNS, TNS, endpoints at SS (ps)
     - -42.0, -105.0, 15
     - -53.3, -114.6, 3
     - -41.9, -43.1, 2
     - -41.7, -70.5, 2
   * - setup WNS, TNS, endpoints at TT (ps)
     - +106.8
     - +106.2
     - +105.0
     - +105.5
   * - setup WNS, TNS, endpoints at FF (ps)
     - +190.1
     - +189.8
     - +187.4
     - +188.0
   * - hold WNS, TNS, endpoints at SS (ps)
     - +22.7
     - -9.7, -16.6, 3
     - -13.2, -29.5, 4
     - -30.5, -182.4, 17
   * - hold WNS, TNS, endpoints at TT (ps)
     - -2.4, -2.4, 1
     - -17.0, -506.4, 67
     - -25.6, -113.6, 10
     - -31.6, -1066.7, 130
   * - hold WNS, TNS, endpoints at FF (ps)
     - -34.6, -853.6, 136
     - -38.9, -3366.6, 325
     - -44.2, -2521.3, 226
     - -51.2, -5496.1, 457
   * - hold buffers, share of cell area (hold_share check)
     - 4,236, 8.91%
     - 3,301, 7.41%
     - 3,687, 8.21%
     - 3,533, 7.90%
   * - cell area (um2) and utilization (utilization check)
     - 4,870.6, 53.16%
     - 4,561.4, 50.42%
     - 4,600.5, 50.76%
     - 4,585.6, 50.63%
   * - flow log after global routing, worst setup and hold (ps)
     - +0.1, -38.3
     - +0.1, -35.6
     - +5.0, -45.0
     - +1.0, -71.9

Trial 5 is the best of these, and the scripts as left give it. Against
run 12 at global routing:

- The cell area falls by 309 um2 (4,561.4 against 4,870.6 um2), so 52%
  now fits the die: utilization is 50.42%. The clock buffers take 305.9
  um2 instead of 584.8 um2, the 205 gate clones 63 um2, and hold buffers
  fall from 4,236 to 3,301 cells (7.41% of cell area).
- The mean arrival falls by 27 ps at SS and 19 ps at FF, and the latest
  sink at FF comes 21 ps sooner (267.2 against 288.2 ps).
- Clock pins over 60 ps at TT fall from 25 to 6, but the worst rises to
  84.0 ps, on the lane 0 store entries, whose leaf nets route long.

What is still missed:

- The lane input registers ``store_word`` at the north corners are still
  clocked up to 44.6 ps after the mean at FF. The tree step aimed their
  port leaves at 20 ps before the mean (its estimate: -52.1 to +15.4 ps for
  all port leaves at SS), mostly on the nets that feed the gates, and the
  estimate did not hold at global routing. Those feeds route mostly on M4
  and M5, as the branch nets do, so the layers do not explain it, and we
  did not find the cause. Hold at FF is -38.9 ps on 325 endpoints
  (``store_word``, the write buffers' data inputs and ``axi_wready`` into
  the W register) against -34.6 ps on 136, and at TT -17.0 ps on 67.
- The write buffers' clock pins arrive at 259.7 to 264.2 ps at FF (late
  arrival), 80 ps after the mean, which sets the hold misses at their data
  inputs.
- The latest sink at SS is 401.8 ps against the plan's 300 ps share, and
  the mean is at 287 ps.
- Port register skew is 54.5 ps at SS, inside the 62.5 ps bar but above
  run 12's 52.3 ps. Trial 8 reached 72.0 ps and trial 9 100.8 ps, because
  port leaves moved to higher nets together load those nets differently
  from the few that stay there.
- Setup at SS fails on 3 scan links by up to -53.3 ps.
- Utilization is under the check's band of 51 to 53%. The outline would
  have to shrink to come back into it, which this work does not change.
- Detailed routing, extraction and sign-off were not run on any trial.


Run 13 tree, second round
-------------------------

The tree-step and outline changes of this round are committed on the
branch ``run13`` (commit ``b46d03d``), from which partition run 13 is being
routed. The flow of ``main`` does not carry them yet, because the new
outlines move the top's die and with it the bump plan that sign-off reads
for the top, which must then follow from a top run on run 13's views.

We read trial 5's global-route database at SS as for the cluster
(runs/cluster/cts_trial.rst, Run 13 tree, second round), changed the tree
step with the same scripts, and ran further trials on the outline of run 13
(doc/plan.rst, Partition outlines), each from one new placement of the
committed flow.

Causes in trial 5
~~~~~~~~~~~~~~~~~

- The late ``store_word`` registers hang on port leaves that were fed from
  long, loaded branch nets. ``clkport_71`` (eight ``store_word`` registers
  at the north edge) was fed from ``clknet_3_7_0_clk_regs``, a BUFx24 with
  16 loads over 97.7 um, whose output switched at 272.3 ps at SS. The
  leaf's output switched at 359.9 ps, and ``store_word[32]`` was the
  latest input register, 48.2 ps after the mean. The branch above it,
  ``clknet_1_1_0_clk_regs``, carried 21 loads over 106.9 um. The tree
  step's estimate put every port leaf between -52.1 and +15.4 ps of the
  mean, because it misses most of the wire delay of such nets.
- The setup misses at SS are scan input paths, as in the cluster: the flow's
  SDC gives the scan inputs the whole cycle, and hold repair put HB4 cells
  behind them (-53.3 ps at ``g_entry[15].value[18]/SI`` from ``scan_in[1]``).
- The 84 ps of clock-pin slew at TT is on a lane 0 store entry whose leaf
  buffer the builder placed 20 um from its only register. The leaf net
  detoured through the crowded lanes on M2 and M3 (down to y = 4 um and
  back). A leaf with one register was never moved, and the builder's dummy
  loads (318 here) kept other leaves, and the inner nets above them, out
  of the splits.

Trial 12 showed one more: the port taps for ``command_addr`` went to the
register tree's root net and clocked their registers 76.7 ps before the
mean at SS, past the 62.5 ps that the port registers are held to.

Changes
~~~~~~~

The changes are the cluster's. The port tap delay was added for the case
above: a tap that still lands more than 25 ps before its target on the
tree step's estimate gets a BUFx4 in front of it.

- Trial 11: the outline, the scan input limit, the hold repair's setup
  margin, and the split before the gate delays are taken out.
- Trial 12: as trial 11 with the leaf move, the dummy loads removed and the
  split moved after the gate delays.
- Trial 13: as trial 12 with the port tap delay (two taps).
- Trial 15: as trial 13 with the top two buffer levels left unsplit.

Results
~~~~~~~

Figures as in the cluster's record, from flow/scripts/cts_figures.tcl on
each ``5_1_grt`` database and ``make lsu-holdshare`` and ``make lsu-util``.
Trials 11 to 15 stand in the smaller core, trial 5 and run 12 in the old
one. Figures in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - trial 5
     - trial 11
     - trial 12
     - trial 13
     - trial 15
   * - late clock arrival at SS, earliest to latest (ps)
     - 265.7 to 414.1
     - 247.6 to 401.8
     - 249.1 to 411.5
     - 223.9 to 386.3
     - 251.2 to 395.7
     - 249.8 to 379.9
   * - late clock arrival at FF (ps)
     - 164.5 to 288.2
     - 154.8 to 267.2
     - 160.5 to 279.9
     - 145.1 to 253.5
     - 159.6 to 262.6
     - 158.4 to 250.0
   * - mean register arrival at SS and FF (ps)
     - 314.1, 198.9
     - 287.0, 180.1
     - 286.9, 181.4
     - 286.0, 177.8
     - 285.8, 177.6
     - 277.1, 170.9
   * - input registers against the mean at SS (ps)
     - -23.7 to +52.3
     - -54.5 to +48.2
     - -54.5 to +74.5
     - -76.7 to +47.7
     - -50.6 to +47.7
     - -43.1 to +50.2
   * - input registers against the mean at FF (ps)
     - -15.1 to +52.8
     - -34.7 to +44.6
     - -21.4 to +56.1
     - -42.2 to +36.6
     - -28.1 to +36.6
     - -23.4 to +39.8
   * - input registers after the mean at FF (of 934)
     - 301
     - 286
     - 521
     - 361
     - 364
     - 566
   * - port register skew at SS and FF (ps, bar 62.5)
     - 52.3, 52.8
     - 54.5, 44.6
     - 74.5, 56.1
     - 76.7, 42.2
     - 50.6, 36.6
     - 50.2, 39.8
   * - clock-pin slew at TT, worst (ps) and pins over 60
     - 69.7, 25
     - 84.0, 6
     - 148.0, 12
     - 26.4, 0
     - 26.4, 0
     - 27.1, 0
   * - setup WNS, TNS, endpoints at SS (ps)
     - -42.0, -105.0, 15
     - -53.3, -114.6, 3
     - +1.7
     - -4.2, -16.2, 7
     - -3.1, -14.1, 8
     - -6.6, -11.8, 2
   * - setup WNS, TNS, endpoints at TT (ps)
     - +106.8
     - +106.2
     - +148.1
     - +143.6
     - +144.1
     - +148.0
   * - setup WNS, TNS, endpoints at FF (ps)
     - +190.1
     - +189.8
     - +228.0
     - +218.4
     - +221.2
     - +223.6
   * - hold WNS, TNS, endpoints at SS (ps)
     - +22.7
     - -9.7, -16.6, 3
     - -47.2, -457.2, 43
     - +9.1
     - +9.2
     - -3.6, -5.4, 2
   * - hold WNS, TNS, endpoints at TT (ps)
     - -2.4, -2.4, 1
     - -17.0, -506.4, 67
     - -48.7, -1755.9, 179
     - -1.6, -1.6, 1
     - -5.7, -8.2, 2
     - -12.5, -21.9, 4
   * - hold WNS, TNS, endpoints at FF (ps)
     - -34.6, -853.6, 136
     - -38.9, -3366.6, 325
     - -59.0, -6907.0, 385
     - -12.5, -126.8, 19
     - -21.3, -167.9, 24
     - -15.4, -432.5, 124
   * - hold buffers, share of cell area (hold_share check)
     - 4,236, 8.91%
     - 3,301, 7.41%
     - 3,374, 7.57%
     - 3,162, 7.11%
     - 3,149, 7.09%
     - 3,307, 7.42%
   * - cell area (um2) and utilization (utilization check)
     - 4,870.6, 53.16%
     - 4,561.4, 50.42%
     - 4,567.7, 52.24%
     - 4,559.0, 52.16%
     - 4,557.4, 52.14%
     - 4,572.1, 52.28%
   * - flow log after global routing, worst setup and hold (ps)
     - +0.1, -38.3
     - +0.1, -35.6
     - +0.3, -59.0
     - +1.8, -13.3
     - +3.7, -21.3
     - +0.9, -15.4

Trial 15 has the scripts as left, the same as the cluster's trial 14, and
run 13 is built from it. Against run 12 at global routing:

- The latest sink comes 34.2 ps sooner at SS (379.9 against 414.1 ps) and
  38.2 ps sooner at FF (250.0 against 288.2 ps). The mean falls by 37 ps at
  SS.
- No clock pin is over 60 ps at TT (27.1 ps at a register file's read
  clock, against 69.7 ps and 25 pins). The detoured lane 0 store leaves of
  trials 5 and 11 (84.0 and 148.0 ps) are gone since trial 12, which
  brought the leaf moves and the removal of the dummy loads.
- Setup at SS fails on 2 endpoints by up to 6.6 ps (``axi_wready`` into
  ``u_wr/u_w/skid[143]``), against -42.0 ps on 15. No scan input fails.
- Hold at FF is -15.4 ps on 124 endpoints (TNS -432.5 ps) against
  -34.6 ps on 136 (TNS -853.6 ps). Of the 124, 103 are the AXI read data
  registers ``u_rd/r_data``, 4 are store entry scan links and the rest are
  input registers.
- Port register skew is 50.2 ps at SS and 39.8 ps at FF, against 52.3 and
  52.8 ps. The port tap delay gave 4 taps a BUFx4. Trial 12, without it,
  had ``command_addr`` 76.7 ps before the mean at SS.
- Hold buffers take 7.42% of the cell area, and utilization is 52.28%.

What is still missed or unchecked:

- The latest sink at SS is 379.9 ps against the plan's 300 ps share, and
  the mean (277.1 ps) is near that share on its own. The latest registers
  are lane 0 store entries at the east end, beside the register files.
  On their path at SS, ``clknet_1_1_0_clk`` (7 loads over 96 um, one of
  the nets that trial 15 leaves unsplit) takes 87 ps to its far load at the
  register files, the next two stages 44 and 34 ps, and the leaf to its
  gate 74 ps, against about 30 ps a stage elsewhere. We did not find why
  the nets there route so slowly (their guides are 3 to 4 times their
  half-perimeter).
- 566 of the 934 input registers are clocked after the mean at FF, by at
  most 39.8 ps (run 12: 301, by up to 52.8 ps). The latest of them are
  gated port registers (``u_wr/u_w/skid`` and ``data`` behind their
  gates), which get no port leaf.
- Hold at SS (-3.6 ps on 2 scan links) and at TT (-12.5 ps on 4) fail
  where run 12 passed at SS and failed by 2.4 ps at TT. Hold at FF fails at
  the AXI read data registers, which trial 13 did not. Both are left to
  the routed database.
- Trial 13 (with the top two buffer levels split) had fewer hold misses
  at FF (-21.3 ps on 24) and fewer input registers after the mean (364),
  but a later latest sink (395.7 ps). Run 13 takes trial 15, because the
  cluster's trial 14 needs that change and both partitions share the
  scripts.
- Detailed routing, extraction and sign-off were not run on any trial.
  Run 13's detailed routing starts from trial 15's databases.

Trial 16: late leaves one level up
----------------------------------

Flat, with the top's clock ECO in (runs/flat_timing.rst), skew at SS is
136.6 ps, and inside the load-store unit alone the registers spread from
455.6 to 579.3 ps. The latest are gated: lane 0's store entries, the W
channel's head and skid registers and the read data registers. Their gates
hang on leaf nets one or two buffer stages deeper than the other gates
(lane 0's store gates on ``clkbuf_leaf_68`` and ``_69`` take the clock at
252 ps at SS on the routed parasitics, 21 ps after the other store gates).

The trial moved every clock gate and ungated leaf buffer whose latest
register arrived more than 15 ps after the mean to the net that feeds its
driver, latest first, keeping a move only where that register came earlier
by at least 3 ps while the block's latest and mean did not rise and setup
held. Port and macro taps were left alone. It ran in a scratch folder and
is not in the flow.

.. list-table::
   :header-rows: 1

   * - where it ran (parasitics)
     - moves kept
     - registers before (ps)
     - registers after (ps)
   * - run 13's routed database (placement, clock wires on M3)
     - 120 of 135
     - 246.2 to 365.8, mean 296.0
     - 242.4 to 354.5, mean 289.5
   * - the tree step from run 13's placement (placement, M3)
     - 112 of 120
     - 247.2 to 359.4, mean 294.3
     - 247.4 to 356.4, mean 288.1

The moves take 6 ps off the mean but only 3 to 11 ps off the latest
register. What is left late sits under gates whose own leaves were split
below the gate (``clkbuf_1_1__f_..._split1``) or under nets that had taken
their eight moved leaves, and a gated leaf cannot move above its gate. On
the tree step, setup at SS fell from +134.2 to +117.0 ps on the estimate
and the block's hold misses were unchanged (-28.5 ps against -28.0 ps).
The trial does not reach the 100 ps of flat skew, which needs the gated
subtrees balanced where the tree builder makes them, in both partitions.
Detailed routing and sign-off were not run on it.

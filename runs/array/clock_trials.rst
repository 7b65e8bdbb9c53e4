Top clock trials
================

Two sets of trials chose the settings of the top's clock (doc/clock.rst).
The H-tree trial on the run 5 placement tried the tree scripts on a placed
top, and trials A to C judged the fixes for the clock misses of top run 8's
sign-off. Both stopped at global routing.

H-tree trial on the run 5 placement
-----------------------------------

The top's placed database of run 5 was taken through the clock tree step
with the top's clock hooks and through global routing with the flow's
settings, in a build folder of its own. Figures come from the tap report
with placement parasitics and no derating, so they are estimates, and flat
timing with extracted parasitics is the measure. We ran it with two sets of
partition views.

On that placement the four cluster pins stood 74.8 um apart east to west
and 151.2 um north to south, and the load-store unit's pin lay on the
spine's axis 82 um below the south pair. The tree's cells stood here:

.. list-table::
   :header-rows: 1

   * - instance
     - place (um)
     - drives
   * - ``htree_root``
     - 137.6, 367.5, at the ``clk`` pin
     - the trunk repeater, 72 um
   * - ``htree_trunk``
     - 137.6, 295.7
     - the centre, 93 um
   * - ``htree_centre``
     - 117.5, 223.3
     - five leaf drivers
   * - ``htree_north``, ``htree_south``
     - 138.0, 298.6 and 138.0, 147.4
     - two tap buffers each, 35 um east and west
   * - ``htree_lsu``
     - 138.9, 101.0
     - one tap buffer, 35 um south

The centre buffer moved 20.5 um west to the microcode macros' edge. That
lengthened the north and the south branch alike, 96 um each. The
load-store branch was 142 um.

With the views from the partitions' placed databases, each ``clk`` pin
presents all of the partition's register clock pins (547 fF for a cluster,
1,057 fF for the load-store unit), since the partitions had no tree yet.
The tap gates then took 0.9 to 1.8 ns, and the report failed. This run
used the first version of the scripts, without the tap buffers:

.. code-block:: text

   partition taps: spread 876.1 ps (limit 25.0)
   FAIL tap arrivals at slow: partition taps spread 876.1 ps, ...

The second trial used views written by the flow's own view step from the
partitions' clock tree databases: the cluster's from its run 5 placement
and the load-store unit's from a later placement with the same ports. Its
``clk`` pin then presents 4.5 fF. The figures below are from the tap
report on its globally routed database (``TAP_STAGE=5_1_grt``), in ps. The
guide row comes from the global-route guides, which the report measured at
that time. That database has no routed wire, and the present report fails
on it.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - centre buffer input
     - 81.9
     - 55.8
   * - leaf driver inputs
     - 131.6 to 144.2
     - 89.0 to 101.9
   * - tap gate CLK pins
     - 208.6 to 220.9
     - 135.4 to 146.2
   * - partition ``clk`` pins
     - 243.2 to 255.9
     - 153.4 to 164.4
   * - partition tap spread (limit 25)
     - 12.7
     - 11.1
   * - partition registers, mean (tap plus the view's mid tree)
     - 444.2
     - 276.5
   * - host tap registers against that mean (4 delay cells)
     - +12.3
     - +12.3
   * - spine tap registers against that mean (no delay cell)
     - -11.3
     - +5.3
   * - insertion delay, estimate from the views
     - 487.6
     - 314.1
   * - skew, estimate from the views
     - 98.2
     - 61.9
   * - H-tree guides on M6 and M7 (um)
     - 233 and 383
     - 233 and 383
   * - report verdict
     - PASS
     - PASS

Below M6 the H-tree guides totalled 14 to 15 um per layer, one routing cell
of 0.42 um for each via stack at a pin, and none was longer than 1 um.
Global routing ended with no overflow. The skew estimate was close to its
limit. It ran from the earliest spine register (389.5 ps) to the latest
load-store register that the view gave (487.6 ps), so flat timing on the
final views had to confirm it.

The north and the south pair differed by 12 ps. The south branch of the
centre net also feeds the load-store and spine leaves, so it carries more
load. The tree builder used BUFx24 for every spine tree buffer and added
dummy loads to balance them (201 buffers and 147 dummy loads).

The flow's own figures for the same step, with derating, were a setup WNS
of -167.9 ps after the tree and -136.8 ps after global routing, both at
two endpoints on ``u_lsu/scan_in[0]``, which is fed from the ``scan_in[8]``
port without a register. Hold was repaired to +10.0 ps with 289 buffers
after the tree and 132 more after global routing. We did not look further
into the scan input path, since no clock path is on it.

Fixes after run 8
-----------------

Run 8's sign-off left three clock misses at the top: the enable slew of the
load-store tap gate (0.3235 ns against 0.32 ns at SS), one register clock
pin at 61.9 ps against 60 ps at TT, and hold of -10.0 ps at FF on 30 spine
paths. We read them in run 8's databases:

- Tap gate enable. ``u_taps/u_tap_lsu/u_icg/ENA`` was driven by a BUFx2 at
  (117, 231) um, with the gate at the load-store pin at (138, 67) um, so
  185 um of wire. htree.tcl moved the gate there in the tree step, after
  placement's repair, and the repair after global routing leaves the nets
  of held tree cells alone. The gates now move at the end of global
  placement.
- Clock-pin slew. ``u_taps/cluster_busy_q[1]`` stands at the north end of
  cluster 1's spine edge, and the tree builder put it on a leaf with seven
  ``u_host`` registers 100 um away. Of the 167 spine leaf nets, 24 spanned
  more than 40 um (up to 143 um), although the builder was asked for
  clusters of 40 um. Leaves wider than that are now split
  (flow/scripts/clock_leaf_split.tcl, with the builder's dummy loads lifted
  off for it).
- Spine hold. Both ends of the worst path are ``u_spine_mem`` registers on
  the spine tap. The launch leaf spanned 83 um and the capture leaf hung
  47 um from its driver on an upper net 66 um across, and the two clocks
  were 80 ps apart at FF. The builder had been given M6's resistance for
  wires that mostly route on M2 to M5, hold was repaired on that estimate,
  and global routing put the H-tree on M4 and M5. The flow's hold slack
  fell from +9.3 ps after the tree to -19.9 ps after global routing, and
  nothing repaired it after that. The builder now works on M3's
  resistance, leaves are split, the H-tree is held to M6 and M7 at global
  routing, and the top repairs hold again on global-route parasitics.

We judged the fixes at global routing, with three threads, against the views
of partition run 10 (``PARTITION_BUILD=build/p10``), in three trials. The
builder worked on M3's resistance in all three.

- trial A (build/top-fix): run 8's ``3_2_place_iop`` database with the new
  placement hook, the tree with leaves split at 16 um as in the partitions,
  and clock layers from M4 at global routing as in run 8,
- trial B (build/top-fix2): trial A's placement, leaves split at 40 um,
- trial C (build/top-fix3): trial B's tree, clock layers from M6.

Placement took 5.5 minutes, the tree step 3 minutes and global routing
with both repairs 8 minutes. The flow's figures come from its logs. The
timing rows come from OpenSTA on each ``5_1_grt`` database with
global-route parasitics, one corner a session, the ``func`` SDC with
``scan_en`` low and its 5% derates. The hold cells are counted by the
project's hold-buffer check, and the tap report ran with
``TAP_STAGE=5_1_grt`` (for run 8 on a copy of its database in
build/top-fix-run8). Figures in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - trial A
     - trial B
     - trial C
   * - spine leaves split, buffer copies
     - none
     - 87, 199
     - 22, 53
     - as B
   * - hold buffers after the tree (flow)
     - 810
     - 836
     - 485
     - as B
   * - flow hold slack after global routing, before the new repair
     - -19.9
     - -34.2
     - -28.4
     - -8.7
   * - hold buffers added at global routing
     - none
     - 563
     - 350
     - 167
   * - hold cells, share of cell area
     - 810, 3.82%
     - 1,547, 6.76%
     - 1,280, 5.82%
     - 1,097, 5.03%
   * - setup at SS
     - -52.8 (4 scan inputs into partitions)
     - +38.7
     - +51.3
     - +62.2 (``scan_out[8]``)
   * - hold at FF
     - -19.9 (11 endpoints)
     - +9.4
     - +9.4
     - +10.0
   * - worst register clock-pin slew at TT
     - 88.8 (``cluster_busy_q[1]``, 2 pins over 60)
     - 43.9
     - 36.5
     - 43.5
   * - slew at ``u_tap_lsu/u_icg/ENA``, SS
     - 334.5
     - 68.4
     - 68.4
     - 68.3
   * - spine and host register clock arrival at FF, earliest to latest
     - 341.6 to 460.1
     - 340.3 to 471.5
     - 337.0 to 460.9
     - 312.8 to 408.1
   * - tap report at SS and FF
     - FAIL (30 H-tree guides off M6 and M7, host tap +27.0 at SS)
     - not run
     - FAIL (32 guides off M6 and M7)
     - PASS (host +14.1 and -15.9, spine +21.9 and -7.7)

Splitting at 16 um cost hold buffers without a gain in slew. Its 199
copies loaded the upper nets of the spine trees unevenly and spread the
register arrivals further. Holding the H-tree to M6 and M7 did the most for
hold: the spread of the spine and host register arrivals at FF fell by
23 ps against run 8, and the repair at global routing needed 167 buffers.
Trial C's settings went into the scripts. The partition taps spread
12.1 ps at SS and 10.6 ps at FF in run 8 and in trials B and C, since the
tap report estimates the H-tree on M6 whatever the router did.

Not done: detailed routing, the sign-off run and flat timing of trial C.
The figures above rest on global-route parasitics, and run 8's sign-off
read hold 10 ps better than its global route. The gate enables of
``u_cluster_1`` and ``u_cluster_3`` carried the slowest enable slews left
(190.8 and 186.8 ps at SS, limit 320). The flow's own setup figure stayed
at -134.5 ps in trial C, on ``scan_en`` into ``u_lsu``, which the flow
times as a functional input (run 8's record).

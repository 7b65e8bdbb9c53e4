Top clock
=========

The top's clock is a buffered H-tree from the ``clk`` pin on the north edge
to seven taps. Five are the partition tap gates (``u_tap_cluster_0`` to
``u_tap_cluster_3`` and ``u_tap_lsu``, ``spa_clock_gate`` ICGs), which drive
the partitions' ``clk`` pins. Two are the spine taps (``u_tap_host`` and
``u_tap_spine``, ``spa_clock_tap`` buffers), which clock the spine's own
registers through trees that the flow's tree builder adds below them. The
tree is built by flow/array/htree.tcl in the top's clock tree step, and
every buffer is placed by query from the partition pins, the tap instances
and the blocks in the way. The targets are the plan's (section Clock):
insertion delay at most 595 ps and skew at most 100 ps, flat, at SS and FF,
and the five partition taps within 25 ps of each other.

Tree
----

The four cluster pins stand at the corners of a rectangle around the
spine, 74.8 um apart east to west and 151.2 um north to south, and the
load-store unit's pin lies on the spine's axis 82 um below the south pair.
The tree follows that shape.

.. list-table::
   :header-rows: 1

   * - level
     - instance
     - cell
     - place (um, run 5)
     - drives
   * - root
     - ``htree_root``
     - BUFx24
     - 137.6, 367.5, at the ``clk`` pin
     - the trunk repeater, 72 um
   * - trunk
     - ``htree_trunk``
     - BUFx24
     - 137.6, 295.7
     - the centre, 93 um
   * - centre
     - ``htree_centre``
     - BUFx24
     - 117.5, 223.3
     - five leaf drivers
   * - leaf
     - ``htree_north``, ``htree_south``
     - BUFx12
     - 138.0, 298.6 and 138.0, 147.4
     - two tap buffers each, 35 um east and west
   * - leaf
     - ``htree_lsu``
     - BUFx12
     - 138.9, 101.0
     - one tap buffer, 35 um south
   * - leaf
     - ``htree_host``, ``htree_spine``
     - BUFx12
     - beside their spine taps
     - one spine tap each
   * - tap buffer
     - ``htree_tap_cluster_0`` to ``_3``, ``htree_tap_lsu``
     - BUFx4
     - beside the tap gate, on the spine side
     - the tap gate's CLK pin
   * - tap gate
     - ``u_taps/u_tap_*/u_icg``
     - ICGx4 (RVT)
     - against the partition pin
     - the partition ``clk`` pin
   * - spine tap
     - ``u_taps/u_tap_host/u_buf``, ``u_taps/u_tap_spine/u_buf``
     - BUFx4
     - centroid of their registers
     - the spine trees

The centre lies between the two cluster pairs, on the microcode macros, so
its buffer moves 20.5 um west to the macros' edge. That lengthens the north
and the south branch alike, 96 um each. The load-store branch is 142 um,
and its leaf driver has one tap buffer to drive where the pair drivers have
two, which evens out most of the extra wire. All tree cells are LVT except
the tap gates, which keep the RTL's RVT cell.

We place each tap gate against the pin that it drives, rather than at the
leaf driver. A gate's output then sees only the partition pin and a stub of
about 1 um, so the five gates carry equal loads whatever the partitions
present. Equal wire from the centre is kept on the leaf side instead, where
the geometry above gives it.

Each tap gate has a BUFx4 (``htree_tap_*``) in front of it, so that every
H-tree net drives buffers only. As we read the global router, it applies
the clock layers only to clock nets that drive no register clock pin, and a
gate's CLK pin counts as one. We did not isolate that rule in a run of its
own, so the buffer is there to remove the doubt. It costs about 30 ps of
insertion, the same on every branch.

Spine taps and their delay
--------------------------

The spine's registers exchange data with the partitions under the port
budgets, so they must be clocked when the partitions' registers are. The
target for both spine taps is the mean over the five partitions of the tap
gate's arrival at the partition ``clk`` pin plus the middle of the
partition's own tree, taken from its Liberty view as the mean of the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``. The
spine side is the mean arrival over every register and macro clock pin
below the tap.

The match is made in two steps in flow/array/cts_post.tcl, after the tree
builder has built the spine trees:

- Position. Each spine tap has its own leaf driver, so it stands as deep in
  the tree as a tap gate. If its registers are late by more than half of
  that leaf stage at SS, the leaf driver is removed and the tap hangs on the
  centre net.
- Delay cells. While the registers are early at SS, BUFx4 cells go between
  the tap and its tree, one at a time, and each is kept only if it reduces
  the larger of the SS and FF offsets. The chain stops at 16 cells.

We use BUFx4 rather than the HB delay cells, because the partitions' trees
are buffers and the match must hold at both corners. In one trial run an
HB4xp67 as the first cell left the host registers 46 ps late.

The floorplan step's buffer removal takes the two spine tap buffers out of
the netlist and leaves their registers on the ``clk`` net. htree.tcl puts
them back under their RTL names when they are missing, with the registers
of the modules that each tap clocks in the RTL (``u_host``, ``u_reset`` and
``u_taps`` on the host tap, the rest of the spine on the spine tap). It
checks that nothing but the taps is left on the port's net.

Routing layers
--------------

The tree runs on M6 and M7. ``set_routing_layers -clock M6-M7`` is set in
the clock tree step, and the global-route hook sets the clock layers again
from ``MIN_CLK_ROUTING_LAYER``, which the top therefore sets to M6. With the
platform's M4 there, run 8's global route put most of the H-tree on M4 and
M5 (30 guides off M6 and M7 in the tap report of its ``5_1_grt``
database). Besides the H-tree nets, the setting also takes the upper nets
of the spine trees to M6 and M7. The leaf nets of the spine trees drive
registers and route on the signal layers. The stubs from each tap buffer to
its gate and from the gate to the partition pin are about 1 um and stay on
the pin layers.

The M6 straps of the top's grid come in pairs every 5.4 um. A leaf wire
laid over a pair finds no M6 track in its routing cell, and the router
then takes it down to M4 without reporting overflow. In the trial this
happened to the south pair (y = 146.6 um, over the straps at 146.4 to
147.1 um) in two global routes, and to the north pair in one, and the tap
report failed on it. htree.tcl therefore puts each pair's tap
buffers and leaf driver in the nearest row whose centre lies a row height
clear of every M6 strap, which it finds by query. The north pair then runs
at 298.6 um and the south pair at 147.4 um.

The H-tree nets carry a do-not-touch mark and their cells are FIRM, so the
resizer and the legaliser leave them alone after the step. No wire is
pre-routed or fixed.

Flow
----

The top's clock tree step runs in this order:

#. flow/array/cts_pre.tcl sets the clock wire estimate to M6 and the clock
   layers, sources htree.tcl, cuts the two microcode macros' clock pins,
   sets the clock wire estimate to M3 for the builder, and sets
   ``CTS_ARGS`` to ``-sink_clustering_enable -clk_nets`` with the two
   spine tap nets only. Clock net repair is left out, so that the H-tree is
   not buffered again. The partitions' clock pins stay on their tap gates.
#. The tree builder builds the two spine trees.
#. flow/array/cts_post.tcl splits every spine leaf net wider than 40 um,
   joins each macro to the nearest leaf of its spine tap's tree, matches
   the spine taps' delay on the M6 estimate, reads the SDC again with
   ``clock_tree_built`` set, and repairs setup and then hold.

Two steps outside the tree step belong to the clock too. The top's
placement hook (flow/array/place_post.tcl) moves each tap gate next to its
partition pin right after global placement, so that the placement's repair
buffers the gate's enable and test enable over their real length. The top's
global-route hook (flow/array/grt_post.tcl) runs the common repair and then
repairs hold once more on global-route parasitics.

flow/array/config.mk names the two hooks in place of the common ones. The
common hooks cut every block's clock pins, which at the top would cut the
partitions from their tap gates.

scripts/tap_report.tcl writes the tap arrivals into the top's reports
folder, one corner per session, and ends with a PASS or FAIL line. It
fails when the five partition taps spread by more than 25 ps, when a spine
tap's mean register arrival is more than 25 ps from the partitions' mean
register arrival, or when the routed H-tree fails the layer check below.
It stops with an error when a tap, a view's tree arcs or a clock arrival
is missing. We run it as an own step of the ORFS make with the flow's
settings::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/array/config.mk \
     WORK_HOME=build/array CORNERS=slow TAP_STAGE=6_final \
     -f flow/steps.mk own-step STEP_SCRIPT=scripts/tap_report.tcl

and again with ``CORNERS=fast``. ``TAP_STAGE`` defaults to ``6_final``, and
``make array-tap-report`` runs both corners. A database from before
detailed routing has no routed wire, so the report fails on it.

Tree layer check
----------------

The H-tree must stay on M6 and M7, apart from the via stacks at its pins.
scripts/htree_layers.tcl measures this on the detailed wires of the
database, the shapes that go to GDS, and the tap report prints its lines.
The tree nets are the ``clk`` port's net and the output net of every
``htree_*`` buffer. The stubs from the tap buffers (``htree_tap_*``) to the
tap gates and the spine taps' delay chains (``htree_*_delay_*``) are left
out, since they stay on the pin layers by design.

For each net we sum the centreline length of the wire segments on each
routing layer and count the vias on each cut layer. The wire below M6 is
then split into connected pieces. A piece that touches exactly one pin of
the net and holds at most 1.0 um of wire is a via stack. The root of the
tree is the ``clk`` port, whose pin lies on M5 by the pin plan, with
``htree_root`` under it. A piece that joins such a port (every pin shape
below M6) to one cell pin and holds at most 1.0 um is that port's via
stack down to the root buffer: it is counted among the stacks and listed
as a port drop. The check fails on any of these:

- a tree net without routed wire,
- a piece below M6 that joins two pins (other than a port drop), touches
  none, or holds more than 1.0 um,
- wire or vias above M7, special wiring on a tree net, or a pin that the
  wire does not reach.

Each fault is listed with its net and pins, and each of its segments with
layer, length and end points. The 1.0 um allowance covers a stack that
the router drops from an M6 wire shared between two pins. We tried the
measurement on the flow's small example design (gcd), rerouted with its
clock layers on M6 and M7. There the longest stack held 0.98 um, 0.9 um of
it on M3 and M5. The wire length and via count of each of its 431 routed
nets matched a separate reading of the DEF that it wrote.

The check runs on its own, on the top's final database or on any other::

   make array-htree-layers CHECK_INPUT=path/to/6_final.odb

It prints the same lines as the tap report, prefixed with
``htree_layers array:``, and one PASS or FAIL line.

Trial
-----

We call this the H-tree trial on the run 5 placement. The top's placed
database of run 5 was taken through the clock tree step with these hooks
and through global routing with the flow's settings, in a build folder of
its own. Figures come from the tap report with placement parasitics and no
derating, so they are estimates, and flat timing with extracted parasitics
is the measure. We ran it with two sets of partition views.

With the views from the partitions' placed databases, each ``clk`` pin
presents all of the partition's register clock pins (547 fF for a cluster,
1,057 fF for the load-store unit), since the partitions had no tree yet.
The tap gates then take 0.9 to 1.8 ns, and the report fails. This run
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

Below M6 the H-tree guides total 14 to 15 um per layer, one routing cell
of 0.42 um for each via stack at a pin, and none is longer than 1 um. Global
routing ended with no overflow. The skew estimate is close to its limit.
It runs from the earliest spine register (389.5 ps) to the latest
load-store register that the view gives (487.6 ps), so flat timing on the
final views must confirm it.

The flow's own figures for the same step, with derating, are a setup WNS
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
  185 um of wire. htree.tcl moves the gate there in the tree step, after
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
Trial C's settings are the ones in the scripts. The partition taps spread
12.1 ps at SS and 10.6 ps at FF in run 8 and in trials B and C, since the
tap report estimates the H-tree on M6 whatever the router did.

Not done: detailed routing, the sign-off run and flat timing of trial C.
The figures above rest on global-route parasitics, and run 8's sign-off
read hold 10 ps better than its global route. The gate enables of
``u_cluster_1`` and ``u_cluster_3`` carry the slowest enable slews left
(190.8 and 186.8 ps at SS, limit 320). The flow's own setup figure stays
at -134.5 ps in trial C, on ``scan_en`` into ``u_lsu``, which the flow
times as a functional input (run 8's record).

Open points
-----------

- The views of both trials are not the partitions' final views. The spine
  match and the tap spread must be read again once the routed views exist.
- The north and the south pair differ by 12 ps. The south branch of the
  centre net also feeds the load-store and spine leaves, so it carries more
  load. This is half of the 25 ps limit.
- The spine taps are put back by module name, because the floorplan step
  removes them. Marking the two buffers do-not-touch before that step would
  keep them, and the restore would then do nothing.
- The tree builder used BUFx24 for every spine tree buffer and added dummy
  loads to balance them (201 buffers and 147 dummy loads in the trial). A
  smaller buffer list was not tried.
- On release 1.3's routed top (top run 14, runs/array/taps.rst) the layer
  check fails at both corners. Two nets hop below M6 between a tree buffer
  and the spine tap buffer beside it (``clk_host`` 1.48 um on M4 and
  ``clk_spine`` 0.96 um on M2), because the two pins stand about 1.5 um
  apart. Release 1.3 keeps them (signoff/pending). The changed top of
  release 1.4 routes both across M6 in its ECO (Release 1.4 change, step
  ``htree``), and its check passes.

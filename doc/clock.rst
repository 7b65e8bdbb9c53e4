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
and the five partition taps within 25 ps of each other. Release 1.4 meets
every one of them flat at both corners (Flat timing, section Results).

Tree
----

The four cluster pins stand at the corners of a rectangle around the
spine, and the load-store unit's pin lies on the spine's axis below the
south pair. The tree follows that shape.

.. list-table::
   :header-rows: 1

   * - level
     - instance
     - cell
     - placed
     - drives
   * - root
     - ``htree_root``
     - BUFx24
     - at the ``clk`` pin, two rows below it
     - the trunk repeater
   * - trunk
     - ``htree_trunk``
     - BUFx24
     - halfway from the ``clk`` pin to the centre
     - the centre
   * - centre
     - ``htree_centre``
     - BUFx24
     - midway between the north and the south pair, off the macros
     - five leaf drivers
   * - leaf
     - ``htree_north``, ``htree_south``
     - BUFx12
     - midway between the pair's two tap buffers
     - two tap buffers each, east and west
   * - leaf
     - ``htree_lsu``
     - BUFx12
     - north of its tap buffer, as far as a pair's driver from its tap buffers
     - one tap buffer, south
   * - leaf
     - ``htree_host``, ``htree_spine``
     - BUFx12
     - about 2 um west of their spine taps, on the same row
     - one spine tap each
   * - tap buffer
     - ``htree_tap_cluster_0`` to ``_3``, ``htree_tap_lsu``
     - BUFx4
     - beside the tap gate, on the spine side
     - the tap gate's CLK pin
   * - tap gate
     - ``u_taps/u_tap_*/u_icg``
     - ICGx4
     - against the partition pin
     - the partition ``clk`` pin
   * - spine tap
     - ``u_taps/u_tap_host/u_buf``, ``u_taps/u_tap_spine/u_buf``
     - BUFx4
     - centroid of their registers
     - the spine trees

The centre lies between the two cluster pairs, on the microcode macros, so
its buffer moves to 2 um beyond the macros' nearer edge. That lengthens the
north and the south branch alike. The load-store branch is longer, and its
leaf driver has one tap buffer to drive where the pair drivers have two,
which evens out most of the extra wire. The tree step builds every tree cell
in LVT except the tap gates, which keep the RTL's RVT cell. The clock ECO on
the routed database may then swap a tap gate or a tap buffer to a threshold
twin (Flow).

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
target for both spine taps is the partitions' mean register arrival. Each
partition counts with its tap gate's arrival at its ``clk`` pin plus the
mean clock latency of its own registers, weighted by its register count.
flow/array/abstract.tcl writes that latency beside each view
(``NAME_slow.latency`` and ``NAME_fast.latency``), and
flow/array/view_latency.tcl reads it. The spine side is the mean arrival
over every register and macro clock pin below the tap.

The match is made in two steps in flow/array/cts_post.tcl, after the tree
builder has built the spine trees, on placement parasitics with the clock
wires estimated on M6 and without derating:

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
of the modules that each tap clocks in the RTL (``u_host``, ``u_reset``,
``u_taps`` and the scan head registers on the host tap, the rest of the
spine on the spine tap). It checks that nothing but the taps is left on the
port's net.

Routing layers
--------------

The tree is routed on M6 and M7. ``set_routing_layers -clock M6-M7`` is
set in the clock tree step, and the pre-global-route hook
(flow/scripts/grt_pre.tcl) sets the clock layers again from
``MIN_CLK_ROUTING_LAYER``, which the top therefore sets to M6. With the
platform's M4 there, run 8's global route put most of the H-tree on M4 and
M5 (30 guides off M6 and M7 in the tap report of its ``5_1_grt``
database). Besides the H-tree nets, the setting also takes the upper nets
of the spine trees to M6 and M7. The leaf nets of the spine trees drive
registers and route on the signal layers. The stubs from each tap buffer to
its gate and from the gate to the partition pin are about 1 um and stay on
the pin layers.

The H-tree's nets from the ``clk`` port to the leaf drivers also carry the
non-default rule (double spacing) that the tree builder puts on the spine
taps' nets, which cts_post.tcl copies onto them. In top run 13, without
it, the global router took 148 um of ``clk_centre``, the one H-tree net
with five loads, down to M4 and M5 (runs/array/route.rst, Run 13). The
stubs from the tap buffers to the tap gates and on to the partitions keep
no rule, so that the routed-database ECO can splice them.

The M6 straps of the top's grid come in pairs every 5.4 um. A leaf wire
laid over a pair finds no M6 track in its routing cell, and the router
then takes it down to M4 without reporting overflow. In the H-tree trial
on the run 5 placement this happened to the south pair (y = 146.6 um, over
the straps at 146.4 to 147.1 um) in two global routes, and to the north
pair in one, and the tap report failed on it. htree.tcl therefore puts the
cluster tap buffers, and with them each pair's leaf driver, and each spine
tap with its leaf driver in the nearest row whose centre lies a row height
clear of every M6 strap, which it finds by query.

The H-tree nets carry a do-not-touch mark and their cells are FIRM, so the
resizer and the legaliser leave them alone after the step. No wire is
pre-routed or fixed.

Flow
----

The top's clock tree step runs in this order:

#. flow/array/cts_pre.tcl sets the clock wire estimate to M6 and the clock
   layers, sources htree.tcl, cuts the two microcode macros' clock pins,
   sets the clock wire estimate to M3 for the builder, and sets
   ``CTS_ARGS`` to ``-sink_clustering_enable -sink_clustering_max_diameter
   40 -sink_clustering_size 20 -clk_nets`` with the two spine tap nets
   only. Clock net repair is left out, so that the H-tree is not buffered
   again. The partitions' clock pins stay on their tap gates.
#. The tree builder builds the two spine trees.
#. flow/array/cts_post.tcl splits every spine leaf net wider than 40 um,
   joins each macro to the nearest leaf of its spine tap's tree, matches
   the spine taps' delay on the M6 estimate, gives the H-tree nets their
   non-default rule, reads the SDC again with ``clock_tree_built`` set, and
   repairs setup and then hold.

Three steps outside the tree step belong to the clock too:

- The top's placement hook (flow/array/place_post.tcl) moves each tap gate
  next to its partition pin right after global placement, so that the
  placement's repair buffers the gate's enable and test enable over their
  real length.
- The top's global-route hook (flow/array/grt_post.tcl) runs the common
  repair and then repairs hold once more on global-route parasitics, with
  the nets at the held tree cells left alone.
- On the routed database a clock round (flow/scripts/clock_eco.tcl,
  ``make array-clock-eco``, variant ``clockeco``) runs ahead of the hold
  ECO.
  It swaps the partition taps' ICG and tap buffer to threshold twins, which
  changes no wire, so that the partitions' register windows line up, and
  matches the spine taps again on the extracted parasitics (plan, section
  Routed-database ECO). The tree step matches on placement parasitics,
  and on top run 12 it read the spine tap's registers 7.6 ps from the
  partitions' mean at SS, where flat timing read 29.7 ps
  (runs/array/route.rst, Run 12, clock ECO).

flow/array/config.mk names the two hooks in place of the common ones. The
common hooks cut every block's clock pins, which at the top would cut the
partitions from their tap gates.

scripts/tap_report.tcl writes the tap arrivals into the top's reports
folder, one corner per session, and ends with a PASS or FAIL line. It
fails when the five partition taps spread by more than 25 ps, when a spine
tap's mean register arrival is more than 25 ps from the partitions' mean
register arrival, or when the routed H-tree fails the layer check below.
It stops with an error when a tap, a view's tree arcs or latency file, or
a clock arrival is missing. We run it as an own step of the ORFS make with
the flow's settings::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/array/config.mk \
     WORK_HOME=build/array CORNERS=slow TAP_STAGE=6_final \
     -f flow/steps.mk own-step STEP_SCRIPT=scripts/tap_report.tcl

and again with ``CORNERS=fast``. ``TAP_STAGE`` defaults to ``6_final``, and
``make array-tap-report`` runs both corners. ``make array-eco-taps-slow
array-eco-taps-fast`` runs it on the changed top of release 1.4. A database
from before detailed routing has no routed wire, so the report fails on it.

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

The routed H-tree of both releases, the same at SS and FF
(runs/array/taps.rst):

.. list-table::
   :header-rows: 1

   * - top
     - routed H-tree
     - tap report
   * - release 1.4 (``array_eco``)
     - 213.0 um on M6 and 371.0 um on M7. Below M6 only 23 via stacks at
       pins (8.4 um, longest 0.998 um), among them the ``clk`` port's
       0.33 um drop from its M5 pin to ``htree_root``.
     - PASS at SS and FF
   * - release 1.3 (top run 14)
     - Via stacks at pins, and two hops below M6 between a tree buffer and
       the spine tap buffer about 1.5 um from it. ``clk_host`` has 1.62 um
       below M6 (1.476 um of it on M4) and ``clk_spine`` 1.19 um (0.960 um
       of it on M2).
     - FAIL at SS and FF, listed in signoff/pending (``htree_layers``)

The guides of run 14 kept both hops on M6 and M7, but the detailed router
joined each pin pair on the lower layers. Release 1.4 routes the two nets
across M6 in its ECO step ``htree`` (Release 1.4 change). ``make signoff``
runs release 1.3's report as its step ``array-taps-listed``, which passes
only while the report fails at both corners on exactly these two nets and
on nothing else (scripts/listed_miss.py).

Fixes after run 8
-----------------

Top run 8's sign-off left three clock misses: the enable slew of the
load-store tap gate (0.3235 ns against 0.32 ns at SS), one register clock
pin at 61.9 ps against 60 ps at TT, and hold of -10.0 ps at FF on 30 spine
paths. Beside the clock layers (Routing layers), four settings of the flow
answer them:

- The tap gates move to their pins at the end of global placement, because
  in run 8 they moved only in the tree step, after placement's repair, and
  the load-store gate's enable was left as a 185 um wire.
- Spine leaves wider than 40 um are split, because 24 of run 8's 167 spine
  leaf nets spanned more than the builder's 40 um (up to 143 um).
- The tree builder works on M3's resistance, because the spine trees' wires
  mostly route on M2 to M5, where run 8's builder had been given M6's
  resistance for them.
- Hold is repaired again on global-route parasitics, because in run 8 the
  flow's hold slack fell from +9.3 ps after the tree to -19.9 ps after
  global routing, and nothing repaired it after that.

We chose them in three trials at global routing against the views of
partition run 10 (trial A in build/top-fix, B in build/top-fix2 and C in
build/top-fix3). runs/array/clock_trials.rst records these trials and the
H-tree trial on the run 5 placement before them.

Open points
-----------

- The spine taps are put back by module name, because the floorplan step
  removes them. Marking the two buffers do-not-touch before that step would
  keep them, and the restore would then do nothing.
- In the H-tree trial the tree builder used BUFx24 for every spine tree
  buffer and added dummy loads to balance them
  (runs/array/clock_trials.rst). A smaller buffer list was not tried.

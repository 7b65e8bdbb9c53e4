Top-level floorplan
===================

The top (``spa_array``) places five hardened partitions, two microcode
macros and its own logic on one die: the four clusters in a 2 x 2 block
around a central spine, and the load-store unit on the south edge. The spine
holds the register port, the sequencer with its two microcode macros, the
broadcast fan-out, the inter-cluster switch, the stream lanes to the
load-store unit, the tap clock gates and the reset pipeline. The floorplan
is built by the hooks in flow/array/ from the partitions' own views, so it
follows their outlines whenever they change. The die, partition, macro, pin
and bump figures below are derived from the signed outlines of partition
runs 13 (cluster 99.306 x 139.050 um, load-store unit 182.304 x 62.640 um)
and were read back on the signed database of release 1.3 (top run 14,
``make array-topcheck`` and the partition positions, see Checks on the
signed database). The ECOs of release 1.4 change no outline, pin, pin order
or placement of a release cell. The later sections name the run that each
of their figures comes from.

Die
---

We size the die from the bottom up. Each partition outline is taken from its
LEF view, which the partition flow sized from synthesized area x 1.2 at 52%
utilization. Every vertical position is kept on whole rows (0.27 um), and a
cluster stands on a multiple of 2.16 um, the smallest step that is both a row
and an M4 track (0.048 um), so that its M4 pins land on the top's tracks.

.. list-table::
   :header-rows: 1

   * - band, south to north
     - height (um)
     - rule
   * - AXI port buffers
     - 6.21
     - at least 6 um, rounded up to 23 rows
   * - ``u_lsu``
     - 62.64
     - LSU outline
   * - lower channel
     - 11.07
     - at most 12 um, the south pair on the 2.16 um step
   * - south cluster pair
     - 139.05
     - cluster outline
   * - upper channel
     - 9.99
     - at most 12 um, the north pair on the 2.16 um step
   * - north cluster pair
     - 139.05
     - cluster outline
   * - top row
     - 0.27
     - keeps the outer rails inside the die
   * - die height
     - 368.28
     -

Each channel is the widest that keeps the pair above it on the 2.16 um step
and stays within 12 um. The LSU ends at 6.21 + 62.64 = 68.85 um, and the
highest step at or below 68.85 + 12 = 80.85 um is 37 x 2.16 = 79.92 um, so
the south pair starts there and the lower channel is 11.07 um. The south
pair ends at 218.97 um, and the north pair starts 69 steps above the south
pair's start, at 228.96 um (69 x 2.16 = 149.04 um is the largest step within
139.05 + 12 um). The upper channel is 9.99 um. The north pair ends at
368.01 um, and the top row brings the die to 368.28 um.

The width follows from the 4:3 rule, read as long side over short side with
the long side north to south: 368.28 x 0.75 = 276.21 um, which is already a
whole number of sites (5,115 x 0.054 um). The ratio is 1.3333. The die is
276.210 x 368.280 um, or 101,723 um2.

The spine takes what the two cluster columns leave: 276.210 - 2 x 99.306 =
77.598 um. The spine is not a channel between partitions. It is the placement
region of the top's own cells and macros, so the specification's 12 um
channel limit does not apply to it. The two channels that do separate
partitions are 11.07 and 9.99 um.

The core covers the full width and stops one row inside the south and north
edges, because a rail on the die's edge would stand half outside it. The
north pair therefore ends on the core's top edge, 0.27 um below the die's.

Partition placement
-------------------

.. list-table::
   :header-rows: 1

   * - instance
     - position
     - lower left (um)
     - orientation
     - port edge
   * - ``u_cluster_0``
     - north-west
     - 0, 228.96
     - MY
     - east, on the spine
   * - ``u_cluster_1``
     - north-east
     - 176.904, 228.96
     - R0
     - west, on the spine
   * - ``u_cluster_2``
     - south-west
     - 0, 79.92
     - MY
     - east, on the spine
   * - ``u_cluster_3``
     - south-east
     - 176.904, 79.92
     - R0
     - west, on the spine
   * - ``u_lsu``
     - south, centred
     - 47.088, 6.21
     - R0
     - AXI south, lanes north

- Both cluster columns stand on the die's side edges. The west pair is
  mirrored so that all four port edges face the spine.
- The LSU is centred to the nearest multiple of 0.432 um, the smallest step
  that is both a site and an M5 track, because its pins are on M5. It
  leaves 47.088 um free on the west and 46.818 um on the east, which hold
  rows for the top's cells.
- Partitions are placed by instance name and master (``spa_cluster``,
  ``spa_lsu``), so a missing or extra instance stops the floorplan.

Microcode macros
----------------

The two ``fakeram_256x128`` macros (16.72 x 84 um) are found by master name.
They stand back to back on the spine's centre line, centred on the cluster
block to the nearest 2.16 um step (y = 181.44 to 265.44 um, x = 121.392 to
154.832 um), with their pins facing out to the rows on either side:
``u_ucode_0`` R0 with its pins to the west, ``u_ucode_1`` MY with its pins
to the east.

We did not place them flush against a cluster. Each macro would then cover
84 um of a cluster's 139.05 um port edge with only the halo left for the
cluster's M4 pins to escape. Back to back, they leave rows of
(77.598 - 2 x 16.72) / 2 - 2 x 2 = 18.08 um on either side (2 um row halo,
18.086 um on the west and 18.072 um on the east once the macros stand on
whole sites), above the 14 um floor, and no macro pin faces another macro.
The macro hook stops the floorplan if either row falls below 14 um.

Pins
----

Pins are placed by the flow's pin placer on M5 (north and south edges)
within regions that the hook finds by query.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - region
   * - ``axi_*`` (394 pins)
     - south
     - under the LSU, x = 47.088 to 229.392 um
   * - ``clk``
     - north
     - spine centre, x = 138.105 +/- 0.5 um, the H-tree root
   * - ``ctl_*``, ``rst_n``, ``por_n``, ``scan_*`` (109 pins)
     - north
     - spine, 2 um in from each north cluster

A port that matches no edge stops the pin step.

Checks on the signed database
-----------------------------

We ran the top's floorplan check (``make array-topcheck`` with
``CHECK_ODB`` set to the final database, scripts/check_top_floorplan.tcl) on
release 1.3's final top database (top run 14), rebuilt from a clean build
folder. It reads the database only:

.. code-block:: text

   PASS die_ratio              276.210 x 368.280 um, height over width 1.3333 (4:3 within 1%)
   PASS partitions             5 partitions (5 expected)
   PASS channels               4 channels, widest 11.07 um (at most 12 um)
   PASS pins                   504 signal pins, 0 misplaced
   PASS routing_layers         flow routes M2 to M7 (top layer M7)
   check_top_floorplan: PASS on build/array/results/asap7/array/base/6_final.odb

The check gives only the widest channel, so the two channels and the spine
were read from the partitions' boxes in the same database. They match the
derivation above and the outline hook's own lines in that run's floorplan
log.

.. list-table::
   :header-rows: 1

   * - figure
     - boxes read (um)
     - width (um)
   * - lower channel
     - ``u_lsu`` top at 68.85, south pair from 79.92
     - 11.07
   * - upper channel
     - south pair top at 218.97, north pair from 228.96
     - 9.99
   * - spine
     - west pair to 99.306, east pair from 176.904
     - 77.598

The microcode macros stand at x = 121.392 and 138.112 um, y = 181.44 um, the
``clk`` pin at x = 137.676 um, the 394 south pins from x = 47.820 to
227.340 um and the 110 north pins from x = 101.388 to 174.828 um, each
inside its region.

Routing layers
--------------

Signals route on M2 to M7 at the top. The partitions obstruct M1 to M5 over
their outlines, so top wires cross them on M6 and M7 only. The H-tree is
routed on M6 and M7, apart from the via stacks at its pins. Release 1.3's
top keeps two short hops of it below M6, which release 1.4 routes across M6
(Top clock, section Tree layer check). M8 and M9 carry power only.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch per rail (um)
   * - M1, M2
     - rails on every row left in the spine, channels and band
     - 0.018
     - 0.54
   * - M5
     - straps over rows, VDD and VSS pair
     - 0.12
     - 5.4
   * - M5 (microcode)
     - straps across each macro onto its M4 bars
     - 0.12
     - 2.7
   * - M6
     - straps over the spine and channels
     - 0.288
     - 5.4
   * - M6 (partitions)
     - straps over each partition, joining its M5 pins
     - 0.288
     - 2.7
   * - M7
     - straps over the whole die
     - 0.544
     - 10.8
   * - M8, M9
     - mesh over the whole die, the two rails alternating every 5 um
     - 1.6
     - 10

The partitions bring their supply to M5 pins, 0.12 um wide, one of each rail
every 5.4 um. A macro grid over each partition replaces the spine's M6
straps with its own at twice their density and drops vias from M6 onto the
M5 pins wherever they cross. The denser straps cost no routing there,
because the top routes almost nothing across a partition: in top run 8,
about 450 um of M6 and M7 signal wire lay over the partitions against 18,000
um over the spine and channels. The spine keeps the lighter M6 for the
H-tree and its buses. M7 keeps one pitch over the whole die. Partition
straps on M7 would cut the core's M7 straps into stubs below the load-store
unit and in the channels, and pdngen joins those stubs with M8 slivers. Two
of them lie 0.56 um apart, under the 1 um that long M8 edges need (rule
M8.S.8 of the kit's deck). The microcode grid drops vias through its own M5
straps. Via arrays between M6 and M7 use a cut pitch of 0.078 um and between
M8 and M9 of 0.114 um, because pdngen's default arrays break the kit's via
spacing there. Strap widths and via arrays are those of top run 8's grid.

The grid passes sign-off's DRC and LVS checks on the routed top. A hand
run of the kit's deck on the grid's M4 to M9 and V4 to V8 alone (without
cells, partitions or signal wires) found only the four via rules
V4.M5.AUX.2 to V7.M8.AUX.2, which top run 8's grid and stock blocks break
as well.

Bumps
-----

Bumps are 16 um square. Each rail's bumps lie on a 50 um lattice. The VDD
lattice is centred 12.5 um south-west of the die's middle (138.105,
184.14) and the VSS lattice 12.5 um north-east of it, so the two are 25 um
apart in both directions. Bumps whose square would cross the die's edge are
left out.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres x (um)
     - bump centres y (um)
     - bumps
   * - VDD
     - 25.605 + 50i, i = 0 to 4
     - 21.64 + 50j, j = 0 to 6
     - 35
   * - VSS
     - 50.605 + 50i, i = 0 to 4
     - 46.64 + 50j, j = 0 to 6
     - 35

Under each bump run two M9 straps of its own rail, at the bump's x +/- 5 um,
and two M8 straps at its y +/- 5 um. The 10 um strap pitch divides the 50 um
lattice, so every bump of both rails finds its straps. The hook after the grid
(flow/array/bump_check.tcl) checks this for every bump and writes the IR
sources, three M9 points on each strap under each bump, to the report
bumps.rpt in the TOML form of the sign-off power sources. The IR analysis of
the top feeds the grid only there. The drop budget at the top is 2.0% from
the bumps to the partitions' pins.

Static drop
-----------

The top's share of the drop is 2.0% from the bumps to the partitions' pins,
14 mV on each rail at 0.7 V. Sign-off's drop analysis uses the kit's sheet
resistances (0.38 ohm per square on M6, 0.401 on M7 to M9), feeds each rail
only at its bump points and loads each partition with the power of its own
sign-off run.

- Load. Top run 8's sign-off measured 112.3 mW, 160 mA on each rail over
  0.102 mm2, or 4.6 mA for each of a rail's 35 bumps. A cluster draws
  25.2 mA over 14,190 um2 and the load-store unit 37.9 mA over 10,390 um2,
  twice a cluster's current density.
- Entry. The analysis puts a partition's current in at the middle of each of
  its M5 pin shapes (seen in the current report of top run 8), so most of a
  cluster's current enters along the cluster's horizontal centre line and
  must reach an M8 strap of its rail from there.
- Spreading. As a sheet resistance of one rail (strap sheet resistance times
  pitch over width), the layers compare as below.

.. list-table::
   :header-rows: 1

   * - layer
     - top run 8 grid (ohm)
     - this grid (ohm)
   * - partition M5 pins
     - 20.8
     - 20.8
   * - M6 over the partitions
     - 7.1
     - 3.6
   * - M7
     - 8.0
     - 8.0
   * - M8, M9
     - 6.3
     - 2.5

Top run 8's grid put each rail's M8 straps in pairs 12 um apart on the
50 um bump pitch, so a cluster's centre line lay about 20 um of M7 and M5 pin
away from the nearest VDD strap of the mesh. Sign-off read 2.20% on VDD at
``u_cluster_1`` and 2.31% on VSS at ``u_lsu``. To find where that drop sat,
we repeated the analysis on run 8's routed database with one layer at a time
made 100 times less resistive:

.. list-table::
   :header-rows: 1

   * - layer made 100 times less resistive
     - VDD drop (%)
   * - none
     - 2.20
   * - V5, the vias on the partitions' M5 pins
     - 2.16
   * - M8, M9 and the vias to them
     - 1.73
   * - M6
     - 1.35
   * - M7 and V6
     - 1.14
   * - M5
     - 0.84

The drop sat in the short path over the partitions, from the M5 pins through
M6 and M7 to a distant mesh strap, and hardly in the vias on the partition
pins. The grid is changed there:

- M8 and M9 carry a strap of each rail every 10 um. No point of a partition
  is then more than 5 um of M7 from an M8 strap of either rail.
- M6 over the partitions runs at twice the spine's density, so each M5 pin
  has a via every 2.7 um instead of 5.4 um.
- M7 stays as it was. Denser M7 over the partitions took the drop down by
  another 0.14 to 0.24 points (table below), but its straps leave the M8
  slivers described under Power grid.

Each grid below was built by pdngen on top run 8's routed database, in place
of that run's supply wires. OpenROAD's drop analysis then ran as sign-off
runs it, with the kit's sheet and via resistances, run 8's instance loads
and the bump points of the grid's own floorplan. On run 8's own grid this
gives sign-off's figures exactly. The rows marked sign-off are sign-off's
own power and drop checks on the rebuilt database. There the load-store unit
was given run 10's 26.54 mW through ``power.macro_mw``, because its sign-off
run on record (run 11) belongs to another GDS. The floorplan rows are the
top's floorplan against the partition views of run 10, where only the
partitions and the microcode macros are placed and loaded (104.7 mW of the
112.3 mW).

.. list-table::
   :header-rows: 1

   * - grid
     - database
     - VDD (%)
     - VSS (%)
   * - top run 8
     - routed, run 8 sign-off
     - 2.20
     - 2.31
   * - top run 8
     - routed, rebuilt
     - 2.20
     - 2.31
   * - mesh at 10 um
     - routed, rebuilt
     - 1.52
     - 1.64
   * - mesh, M6 over the partitions (this grid)
     - routed, rebuilt
     - 1.25
     - 1.26
   * - mesh, M6 over the partitions (this grid)
     - routed, rebuilt, sign-off
     - 1.25
     - 1.26
   * - mesh, M7 over the partitions
     - routed, rebuilt
     - 1.36
     - 1.41
   * - mesh, M6 and M7 over the partitions
     - routed, rebuilt
     - 1.10
     - 1.01
   * - mesh, M6 and M7 over the partitions
     - routed, rebuilt, sign-off
     - 1.10
     - 1.01
   * - top run 8
     - floorplan
     - 2.20
     - 2.30
   * - mesh, M6 over the partitions (this grid)
     - floorplan
     - 1.25
     - 1.25
   * - mesh, M6 and M7 over the partitions
     - floorplan
     - 1.10
     - 1.00
   * - mesh, M6 over the partitions (this grid)
     - changed top of release 1.4, sign-off
     - 1.48
     - 1.38

In the trial on run 8's database the worst points of this grid were a
cluster on VDD (8.74 mV at ``u_cluster_1``) and the load-store unit on VSS
(8.79 mV), both from the sign-off row. On the changed top of release 1.4
the grid leaves 0.52 points of the top's 2.0%.

A partition without a sign-off run of its own on the same GDS counts only
what its Liberty view states, which is nothing (top run 8's power report
lists 0 W for each partition instance), and the drop then reads far too low.
Top run 7's sign-off counted the partitions that way and read 0.77%. The
top's sign-off configuration therefore holds the analysed macro power
(``macro_power_mw``) to at least 96 mW. In top run 8 the five partitions and
the two microcode macros drew 104.7 mW, and one cluster fewer leaves 87.1
mW, so the floor lies half a cluster below run 8's figure. It must be set
again once any partition's power moves by more than about 15%. On the
rebuilt database the floor failed the run in which the load-store unit
counted 0 W, because its sign-off run on record belongs to another GDS (78.2
mW), and passed with the unit at its run 10 power (104.7 mW). With the unit
at 0 W, the grid with M7 over the partitions read only 0.58% on VSS.

Placement
---------

On top run 4, with the placed partition views and an ideal clock, the
placed top kept 256 ps of setup slack at SS with no failing endpoint, and
global routing on M2 to M7 showed no overflow (6.4% of the resources used).
The worst path was ``scan_en`` into the LSU's scan enable, which the flow
timed over the whole cycle. The worst functional path, the register port's
read data to ``ctl_rdata``, kept 345 ps. The top had 12,972 standard cells
of its own after placement (1,982 um2, tap and end cells not counted), so
the spine was lightly filled. The 82 hold misses at FF all ended on the
microcode macros' inputs, before any hold repair. The run record "Top
placement" has the reports.

The changed top of release 1.4 holds 16,328 placed cells of its own (fill,
decap and tap cells not counted). Hold is repaired after the clock tree,
at global routing and by the hold ECO on the routed database.

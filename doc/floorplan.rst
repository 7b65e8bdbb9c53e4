Top-level floorplan
===================

The top (``spa_array``) places five hardened partitions, two microcode
macros and its own logic on one die: the four clusters in a 2 x 2 block
around a central spine, and the load-store unit on the south edge. The spine
holds the register port, the sequencer with its two microcode macros, the
broadcast fan-out, the inter-cluster switch, the stream lanes to the
load-store unit, the tap clock gates and the reset pipeline. The floorplan
is built by the hooks in flow/array/ from the partitions' own views, so it
follows their outlines whenever they change. All figures below come from the
placement with the placed partition views in the run record "Top placement"
(run 4).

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
     - 58.86
     - LSU outline
   * - lower channel
     - 10.53
     - at most 12 um, the south pair on the 2.16 um step
   * - south cluster pair
     - 140.94
     - cluster outline
   * - upper channel
     - 10.26
     - at most 12 um, the north pair on the 2.16 um step
   * - north cluster pair
     - 140.94
     - cluster outline
   * - top row
     - 0.27
     - keeps the outer rails inside the die
   * - die height
     - 368.01
     -

The width follows from the 4:3 rule, read as long side over short side with
the long side north to south: 368.01 x 0.75 = 276.008 um, rounded up to the
site (0.054 um), gives 276.048 um. The ratio is then 1.3331. The die is
276.048 x 368.01 um, or 0.102 mm2.

The spine takes what the two cluster columns leave: 276.048 - 2 x 100.656 =
74.736 um. The spine is not a channel between partitions. It is the placement
region of the top's own cells and macros, so the specification's 12 um
channel limit does not apply to it. The two channels that do separate
partitions are 10.53 and 10.26 um.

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
     - 0, 226.80
     - MY
     - east, on the spine
   * - ``u_cluster_1``
     - north-east
     - 175.392, 226.80
     - R0
     - west, on the spine
   * - ``u_cluster_2``
     - south-west
     - 0, 75.60
     - MY
     - east, on the spine
   * - ``u_cluster_3``
     - south-east
     - 175.392, 75.60
     - R0
     - west, on the spine
   * - ``u_lsu``
     - south, centred
     - 49.68, 6.21
     - R0
     - AXI south, lanes north

- Both cluster columns stand on the die's side edges. The west pair is
  mirrored so that all four port edges face the spine.
- The LSU is centred to the nearest multiple of 0.432 um, the smallest step
  that is both a site and an M5 track, because its pins are on M5. It
  leaves 49.7 um free on the west and 49.9 um on the east, which hold rows
  for the top's cells.
- Partitions are placed by instance name and master (``spa_cluster``,
  ``spa_lsu``), so a missing or extra instance stops the floorplan.

Microcode macros
----------------

The two ``fakeram_256x128`` macros (16.72 x 84 um) are found by master name.
They stand back to back on the spine's centre line, centred on the cluster
block (y = 179.28 to 263.28 um), with their pins facing out to the rows on
either side: ``u_ucode_0`` R0 with its pins to the west, ``u_ucode_1`` MY
with its pins to the east.

We did not place them flush against a cluster. Each macro would then cover
84 um of a cluster's 140.94 um port edge with only the halo left for the
cluster's M4 pins to escape. Back to back, they leave rows of
(74.736 - 2 x 16.72) / 2 - 2 x 2 = 16.6 um on either side (2 um row halo),
above the 14 um floor, and no macro pin faces another macro. The macro hook
stops the floorplan if either row falls below 14 um.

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
     - under the LSU, x = 49.68 to 226.152 um
   * - ``clk``
     - north
     - spine centre, x = 138.024 +/- 0.5 um, the H-tree root
   * - ``ctl_*``, ``rst_n``, ``por_n``, ``scan_*`` (107 pins)
     - north
     - spine, 2 um in from each north cluster

A port that matches no edge stops the pin step.

Routing layers
--------------

Signals route on M2 to M7 at the top. The partitions obstruct M1 to M5 over
their outlines, so top wires cross them on M6 and M7 only. The H-tree will
use M6 and M7. M8 and M9 carry power only.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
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
     - straps over the whole die, joining the partitions' M5 pins
     - 0.288
     - 5.4
   * - M7
     - straps over the whole die
     - 0.544
     - 10.8 (a rail every 5.4)
   * - M8, M9
     - bump mesh, two straps of each rail under every bump row and column
     - 1.6
     - 50 per rail, 12 apart in a pair

The partitions bring their supply to M5 pins. A macro grid on each partition
drops vias from the M6 straps onto those pins wherever they cross, and the
microcode grid does the same through its own M5 straps. Via arrays between M6
and M7 use a cut pitch of 0.078 um and between M8 and M9 of 0.114 um,
because pdngen's default arrays break the kit's via spacing there.

Bumps
-----

Bumps are 16 um square. Each rail's bumps lie on a 50 um lattice. The VDD
lattice is centred 12.5 um south-west of the die's middle (138.024,
184.005) and the VSS lattice 12.5 um north-east of it, so the two are 25 um
apart in both directions. Bumps whose square would cross the die's edge are
left out.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres x (um)
     - bump centres y (um)
     - bumps
   * - VDD
     - 25.524 + 50i, i = 0 to 4
     - 21.505 + 50j, j = 0 to 6
     - 35
   * - VSS
     - 50.524 + 50i, i = 0 to 4
     - 46.505 + 50j, j = 0 to 6
     - 35

Under each bump run two M9 straps of its own rail, at the bump's x +/- 6 um,
and two M8 straps at its y +/- 6 um. The hook after the grid
(flow/array/bump_check.tcl) checks this for every bump and writes the IR
sources, three M9 points on each strap under each bump, to the report
bumps.rpt in the TOML form of the sign-off power sources. The IR analysis of
the top feeds the grid only there. The drop budget at the top is 2.0% from
the bumps to the partitions' pins.

Placement
---------

With the placed partition views and an ideal clock, the placed top keeps
256 ps of setup slack at SS with no failing endpoint, and global routing on
M2 to M7 shows no overflow (6.4% of the resources used). The worst path is
``scan_en`` into the LSU's scan enable, which the flow times over the whole
cycle. The worst functional path, the register port's read data to
``ctl_rdata``, keeps 345 ps. The top has 12,972 standard cells of its own
after placement (1,982 um2, tap and end cells not counted), so the spine is
lightly filled. The 82 hold misses at FF all end on the microcode macros'
inputs and wait for hold repair after the clock tree. The run record "Top
placement" (run 4) has the reports.

What is not done yet
--------------------

- The H-tree, the tap gates' placement and the spine taps are not built. The
  clock is ideal at placement.
- The grid has been through OpenROAD's connectivity check only (every VDD
  and VSS shape connected), not through IR analysis or DRC. The via cut
  pitches follow the kit notes and are not yet proven on this die.
- The partition views come from placed partitions without a clock tree, so
  their clock-to-output arcs lack the partition's own insertion delay.

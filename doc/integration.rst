Integration notes
=================

The lane array is handed over as one hardened block, ``spa_array``, which
holds four copies of the cluster partition, one load-store partition and the
spine with the two microcode macros. The chip places eight of them. The
array has one clock, one supply pair and no asynchronous input, and every
port is registered next to its pin. The behaviour at the ports is specified
in the interface note (Lane array interface), and this note gives what the
chip needs to place and connect the block.

This note describes release 1.4, the block as handed over. Its cluster is
cluster run 13 after its routed-database ECO. Its load-store unit is run 13
after its clock round and ECO, changed by the release 1.4 ECO of its write
count (lsu_eco). Its top is top run 14 after its clock ECO and hold ECO,
changed by the release 1.4 ECO that adds the beat-count registers and routes
two H-tree nets across M6 (array_eco; Release 1.4 change). Both ECOs keep
every outline, pin, pin order and release cell in place. The clock figures,
drop, idle power and scan chains below are release 1.4's, read in the clean
``make signoff`` of commit ``5031b22``. Where a section names top run 12,
13 or 14 or partition run 13, its figures were read on that release 1.3
database and were not taken again. Run 14 differs from runs 12 and 13 only
from the clock tree on, and the floorplan, pin positions and bumps are the
same on every one of them. The fault tests of the hand-off checks were
made on partition runs 12 and top run 8 and have not been repeated. The
path traces under View accuracy were made on the release 1.3 rebuild.

Outline
-------

The partition outlines are set in their flow settings, and the top derives
its die from the partitions' views when its floorplan starts
(flow/array/outline.tcl), so the die follows a partition outline on the
next top run.

.. list-table::
   :header-rows: 1

   * - level
     - outline (W x H, um)
     - source
     - run
   * - ``spa_cluster``
     - 99.306 x 139.050
     - flow/cluster/config.mk
     - 13
   * - ``spa_lsu``
     - 182.304 x 62.640
     - flow/lsu/config.mk
     - 13
   * - ``spa_array``
     - 276.210 x 368.280 (0.1017 mm2)
     - derived from the partition views
     - top run 12

The plan sets the run 13 outlines from routed areas at 52% utilization
(Floorplan, Partition outlines). The floorplan of top run 12 reports the
bands from south to north as a 6.21 um band for the AXI port buffers, the
load-store unit (its lower left at x = 47.088 um), a lower channel of 11.07 um, the
south cluster pair, an upper channel of 9.99 um and the north cluster pair.
The spine between the cluster columns is 77.598 um wide. The die stands
4:3 (1.3333) with the long side north to south, and its 101,723 um2 are
within the die-area goal of 106,100 um2.

Pins and keep-outs
------------------

Every signal pin is on M5, on the north or the south edge. The positions
below are from the final database of top run 12. The pin order file
doc/pins/array_pins.csv lists every pin along its edge with its layer,
position and budget (Hand-off views), and its 504 signal pins have the
layers and positions of that database.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - position along the edge (um, top run 12)
   * - south
     - ``axi_*`` (AXI4 master, 128-bit data)
     - 394
     - 47.8 to 227.3, under the load-store unit
   * - north
     - ``clk``
     - 1
     - 137.676, near the middle of the spine
   * - north
     - ``ctl_*`` (register port), ``rst_n``, ``por_n``, ``scan_en``,
       ``scan_in[10:0]``, ``scan_out[10:0]``
     - 109
     - 101.4 to 174.8, over the spine
   * - east, west
     - ``VDD``, ``VSS``
     - supply only
     - strap ends on M1, M2, M6 and M8 along the whole edge

The NoC router must sit on the south edge. The south 6.21 um of the die hold
the AXI port buffers, and the load-store unit stands directly above them.
The control processor's wires, the resets and the scan pins arrive at the
north end of the spine.

The abstract written by ``make handoff`` obstructs every layer from M1 to M9
over the whole outline, so chip wiring must go round the array. Inside, the
partitions route M1 to M5, the top routes up to M7 with its H-tree on M6 and
M7, and M8 and M9 carry power only.

Clock
-----

``clk`` enters at the north pin and drives a buffered H-tree on M6 and M7
down the spine. The tree ends at five partition tap gates and two spine taps
(the Top clock note gives the tree). The chip clock must keep running while
either reset is asserted, since every reset in the array is synchronous and
the load-store unit drains AXI on the clock.

Each partition tap is a clock gate. It opens while the top requests work
from the partition, while the partition reports itself busy
(``stat_busy``), or during the reset window, which runs from reset assertion
to four cycles after the top's reset ends. The request rises with the
register write that starts a kernel, a load or a store, and the top sends
nothing to a partition until two cycles after its tap opens. The two spine
taps are never gated, so the register port always answers. In ``shift``
``scan_en`` opens every gate.

The flat clock figures come from scripts/clock_figures.tcl (``make
array-eco-clock-figures-slow array-eco-clock-figures-fast``) on the final
netlists and SPEF of release 1.4:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - insertion delay, ``clk`` pin to the latest sink
     - 534.0 ps
     - 363.8 ps
     - at most 595 ps
   * - skew
     - 91.6 ps
     - 79.7 ps
     - at most 100 ps
   * - spread of the five partition taps
     - 18.1 ps
     - 6.7 ps
     - within 25 ps
   * - host tap registers (register port) against the partitions' mean
     - 14.3 ps
     - 3.4 ps
     - within 25 ps
   * - spine tap registers against the partitions' mean
     - 3.3 ps
     - 8.4 ps
     - within 25 ps

At SS the earliest clock pin is a command register of the load-store unit
(``u_lsu/command_addr[3]``, 441.7 ps) and the latest one of its write-data
skid registers (``u_lsu/u_wr/u_w/skid[144]``, 534.0 ps). The load-store
unit's tap arrives about 16 ps before the clusters' at SS on purpose: the
top's clock ECO gave its tap gate an LVT twin and two cluster tap buffers
RVT twins, so that the unit's late gated registers line up with the
clusters' earliest ones. The unit's own clock ECO takes its latest
register to 311.0 ps after its ``clk`` pin.

The tap report (scripts/tap_report.tcl, ``make array-eco-taps-slow
array-eco-taps-fast``) passes at both corners. It estimates the partition
taps within 17.2 ps at SS and 6.9 ps at FF, on placement parasitics with
the clock wires on M6, and measures the routed H-tree by layer: 213.0 um
on M6, 371.0 um on M7, and below M6 only 23 via stacks at its pins (8.4 um,
longest 0.998 um), among them the 0.33 um drop from the ``clk`` pin on M5
to the root buffer under it (runs/array/taps.rst). The H-tree's nets carry
a double-spacing non-default rule. The abstract shows every layer that the
block uses.

Supply and power
----------------

The array has one supply, ``VDD`` and ``VSS``, and no power switch. Bumps
are 16 um square. Each rail's bumps lie on a 50 um lattice centred 12.5 um
from the die's middle, VDD to the south-west and VSS to the north-east, and
a bump whose square would cross the edge is left out. Under each bump run
two M9 and two M8 straps of its rail, and the supply enters there.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps (top run 12 die)
     - first centre (um)
     - IR sources
   * - ``VDD``
     - 35 (5 x 7)
     - 25.605, 21.640
     - 210 points on M9
   * - ``VSS``
     - 35 (5 x 7)
     - 50.605, 46.640
     - 210 points on M9

flow/array/bumps.tcl places the lattice from the die centre, so it moves
with the die. The bump counts are those of the floorplan's bump check, and
each first centre is the middle of the bump's six source points in the bump
report of top run 12, which sign-off reads as its drop sources. Note that
the top's abstract shows its supply as strap ends on the east and west edges
and M9 only as an obstruction. The bump connection is therefore not
described by the abstract.

The specification's 3% static drop is shared between the levels, whose drops
add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured (sign-off)
   * - top, bumps to the partition pins
     - 2.0%
     - 1.48% VDD (10.4 mV), 1.38% VSS (9.64 mV), passes (array_eco)
   * - ``spa_cluster``
     - 1.0%
     - 0.28% VDD (1.98 mV), 0.33% VSS (2.28 mV), passes (run 13 after its
       ECO)
   * - ``spa_lsu``
     - 1.0%
     - 0.87% VDD (6.11 mV), 0.28% VSS (1.99 mV), passes (lsu_eco)

Power at TT comes from ``make array-eco-idle-power`` on the final databases
of release 1.4. Full load is the 150-cycle steady-state window
of the ``workload`` run (load, kernel and store overlapped). Parked is 300
cycles of a wait after the same run has finished, with every partition tap
closed and the SRAM chip enables low. The last columns park the array in the
same way after the ``kernel_tail`` run, whose kernel leaves input unread
(design review R2-5).

.. list-table::
   :header-rows: 1

   * - level
     - cells, full load (mW)
     - cells, parked (mW)
     - cells, parked after ``kernel_tail`` (mW)
     - macros, full load (mW)
     - macros, parked (mW)
   * - top, own cells
     - 9.700
     - 7.348
     - 7.350
     - 4.562
     - 4.562
   * - ``spa_cluster``, each
     - 22.537 to 22.719
     - 0.121 to 0.122
     - 0.118 to 0.119
     - 9.193
     - 0.516
   * - ``spa_lsu``
     - 16.991
     - 0.125
     - 0.127
     - 17.732
     - 0.516
   * - array
     - 117.095
     - 7.960
     - 7.953
     - 59.065
     - 7.140

Adding cells and macros, one array takes about 176 mW at full load and
15.1 mW parked, and eight take about 1.41 W and 121 mW. Parked power is
mostly the top's own registers on the two spine taps, which never stop, and
the microcode macros. The standard-cell ratio is 6.80% parked after the
workload and 6.79% after ``kernel_tail``, against the specification's 15%
limit. Sign-off's power check, averaged over the whole ``workload`` run
rather than its steady window and with each partition at the power of its
own sign-off run, gives 113.6 mW for the array.

Resets
------

Both resets are active low and must arrive synchronous to ``clk`` from the
chip's reset controller. They are timed as data with the register port's
680 ps.

.. list-table::
   :header-rows: 1

   * - reset
     - use
     - the array
   * - ``por_n``
     - power-up, asserted with the NoC's reset for at least 16 cycles
     - resets everything at once, the AXI state included
   * - ``rst_n``
     - reset in mid-traffic
     - resets the kernel, clusters and registers, drains AXI, then resets
       the load-store unit

After ``rst_n`` alone the load-store unit stops issuing, completes an open
write burst with ``axi_wstrb`` zero, and accepts and drops R and B beats
until nothing is outstanding. The array leaves reset 8 cycles after
``rst_n`` is high, or 6 cycles after the last R or B handshake of the
drain, whichever is later (interface specification, Resets). A NoC that
never answers therefore holds the array in reset. While in reset
``ctl_ack`` stays low and the AXI valid and ready outputs stay low apart
from the drain. A register request held across reset is acknowledged as a
request made in the first cycle after reset ends. Microcode and SRF
contents survive both resets.

Scan
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ports
     - ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``, north edge
   * - shift clock
     - 100 MHz on ``clk``, ``scan_en`` high
   * - port budget in ``shift``
     - 3.0 ns in and out
   * - chains
     - 11, chain k through chain k mod 2 of cluster k / 2 (k = 0 to 7) and
       chain k - 8 of the load-store unit (k = 8 to 10)
   * - lengths
     - 2,409 (chains 0 to 2 and 4 to 7), 2,435 (chain 3), 2,412 (chain 8)
       and 2,408 (chains 9 and 10), 26,526 flops

Each chain starts at a scan head register in the top (``scan_head_q``),
which feeds its partition through an inverter. Every flop stage inverts as
well, because the ASAP7 scan flop has only an inverted output. A chain
therefore returns its input inverted when its length plus that inverter is
odd, which holds for chains 8 to 10 and not for chains 0 to 7. The chains
are re-ordered inside each partition after the clock tree, which keeps their
lengths.

The shift simulation passes through all 11 chains with a balance of 1.1%
(Design for test) on the final netlists of release 1.4. Chain 3 holds the
26 registers of the beat counters, and chain 8 runs through the load-store
unit's chain 0, which holds the four new bits of its write count. Flat
timing in ``shift`` finds the same 26,526 scan flops and passes at both
corners.

Port timing and partition budgets
---------------------------------

Every port budget counts from the mean clock arrival at the port registers,
not from the ``clk`` pin. The chip must therefore see the array's clock
latency from the table in Clock above.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay max / min (ps)
     - output delay max / min (ps)
   * - ``axi_*``
     - ``func``
     - 560 / 0
     - 560 / 0
   * - ``ctl_*``, ``rst_n``, ``por_n``, ``scan_in``, ``scan_out``
     - ``func``
     - 680 / 0
     - 680 / 0
   * - every port
     - ``shift``
     - 3,000 / 0
     - 3,000 / 0

In the sign-off of top run 12 after its ECOs every path met setup and hold
at SS, TT and FF in both modes, the port paths among them. Its worst output
paths in ``func`` keep 133.0 ps of setup at SS (``scan_out[9]``) and
43.5 ps of hold at FF (``scan_out[3]``), and the port registers' clock pins
lie within 18.7 ps of their mean at SS against 62.5 ps. We read the port
slack once more in sta, in ``func`` on the final netlist and SPEF of top
run 12 with the partitions' SS and FF models from the top's build folder,
which sign-off reads too, one session per corner:

.. list-table::
   :header-rows: 1

   * - ports
     - worst setup slack at SS (ps)
     - worst hold slack at FF (ps)
   * - ``axi_*`` inputs
     - 125.7
     - 68.0
   * - ``axi_*`` outputs
     - 248.3
     - 124.3
   * - ``ctl_*`` inputs, ``rst_n``, ``por_n``
     - 182.1
     - 16.1
   * - ``ctl_*`` outputs
     - 387.9
     - 46.4
   * - ``scan_in``
     - 192.8
     - 33.3
   * - ``scan_out``
     - 132.6
     - 43.7

Where sign-off names the same path, these figures agree with its own
within 0.4 ps (``scan_out[9]``, 132.6 against 133.0 ps). Note that the
register-port inputs keep only 16.1 ps of hold at FF (``ctl_addr[6]`` into
``u_host/addr_q[6]``). Flat timing follows the AXI paths to the load-store
unit's own registers. It reads 97.1 ps of setup at SS and 43.8 ps of hold
at FF on the AXI inputs, and 242.7 ps and 114.8 ps on the outputs, so the
AXI inputs keep less setup than the partition model shows.

Paths between levels always pass through a spine register. Each partition
holds the hold margin of its crossings, so the top needs no hold buffers on
them. The budgets are derived in the plan (Timing budgets and hold) and set
in the partitions' ``func`` SDC:

.. list-table::
   :header-rows: 1

   * - partition ports
     - input max / min (ps)
     - output max / min (ps)
   * - cluster, every port on the spine edge
     - 800 / -50
     - 800 / -90
   * - load-store unit, ``mem_*``, ``cmd_*``, ``stat_*``, resets
     - 800 / -50
     - 800 / -90
   * - load-store unit, ``axi_*``
     - 700 / -50
     - 700 / -90

In flat timing the crossings keep at least 411.3 ps of setup at SS, and at
least 106.7 ps of hold at SS and 17.0 ps at FF. The worst hold runs from a
store-lane register of cluster 0 into ``u_spine_mem/st_data[10]``. On
their own, the sign-off runs of both partitions time each input against its
port budget, and both pass hold at FF (cluster +5.9 ps, load-store unit
+4.8 ps on ``axi_wready`` into ``u_wr/u_w/data[2]``, which flat timing
reads at 43.8 ps).

Typical-only SRAM models
------------------------

The kit's SRAM macros (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeregfile_128x64``) have one typical Liberty view. The SDC of each level
derates its own macros by 10% each way at every corner instead. The following rest on
those views and are estimates:

- every SS and FF timing path into or out of a macro, at each level and
  flat, and the partitions' Liberty views for those paths,
- the macro columns of the power table above, and the macro share of
  sign-off's power figure,
- the IR drop figures, whose macro loads are the specification's 1.5 mW for
  each 256-word macro and 1.2 mW for each 1R1W macro.

Hand-off views
--------------

``make array-eco-handoff`` writes release 1.4's views of every level into
build/handoff-eco/LEVEL/, from the changed top's and the changed unit's
final databases and the cluster's. ``make handoff`` writes them from release
1.3's databases into build/handoff/LEVEL/. ``HANDOFF`` names another
folder, and ``HANDOFF_RESULTS_<level>`` another results folder for one
level.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - routed layout (the top's holds the partitions' own GDS)
   * - ``LEVEL.lef``
     - abstract, class BLOCK, with every layer obstructed over the outline
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - timing model at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``LEVEL_typ.lib``
     - timing model at TT (0.70 V, 25 C), for power
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL.spef``
     - extracted parasitics, for every corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
   * - ``LEVEL_budgets.csv``
     - partitions only: the port budgets of the ``func`` SDC, a row per bus
   * - ``LEVEL_pins.csv``
     - pin order, committed as doc/pins/LEVEL_pins.csv

- Each timing model is written by scripts/handoff/timing_view.tcl in an
  openroad session that holds only its own corner, because with several
  corners loaded the fast model takes the slow clock-to-output delays. The
  top's models are written on the partitions' models of the same corner.
- The partitions' models are written with ``scan_en`` left free, as the
  top's flow writes its own views. They are not the views in the top's
  build folder, which flow/array/abstract.tcl writes and which read more
  slack than the layout has (View accuracy). The top's own models hold
  ``scan_en`` low, as ``func`` does.
- Setup and hold constraints are tables over clock and data slew, computed
  with the partition's own derates. Each output has a latest and an
  earliest clock-to-output arc, as tables over clock slew and load. The
  clock pin carries a minimum and a maximum tree path. The supplies ``VDD``
  and ``VSS`` stand as plain inputs without capacitance.
- The flow extracts with the kit's one set of RC rules, so the parasitics
  are the same at every corner. One SPEF is handed over and is read at SS,
  FF and TT alike. Copies named per corner would be identical, so none are
  made.
- The SDC files take each port budget from the mean clock arrival at the
  port registers through ``at_mean_arrival``, which the sign-off
  installation provides (/opt/signoff/sdc.tcl). The chip's timing
  environment must provide it too, or replace the reference by the mean
  arrival of the Clock table above.
- The budget files hold the figures of the table in Port timing and
  partition budgets, per bus, with ``scan_en`` marked ``constant_0`` because
  ``func`` holds it low.

The pin order of each level is generated by flow/scripts/pin_order.tcl from
the routed database and the level's ``func`` SDC, and committed in doc/pins/.
``make pin-order`` writes the committed files again, and ``make
pin-order-check`` generates them afresh and fails where one differs. A pin
with several shapes has a row for each.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``edge``
     - N, E, S or W for a pin on that edge, ``over`` for a supply strap
       across the block
   * - ``index``
     - order along the edge, west to east or south to north
   * - ``pin``, ``direction``, ``layer``
     - as in the LEF
   * - ``x_um``, ``y_um``
     - centre of the pin shape
   * - ``budget``
     - ``input``, ``output``, ``clock``, ``supply`` or ``constant_0``
   * - ``max_ps``, ``min_ps``
     - the SDC's input or output delay against the mean clock arrival

The committed files come from cluster and load-store run 13 and top run 12.
``make pin-order-check`` on these databases (2026-12-23) generated all three
afresh and found each the same as its committed file. A level's file changes
with its next run and must then be written again. On a copy of doc/pins/
from top run 8 with the x position of ``scan_in[5]`` changed in the top's
file, ``make pin-order-check`` passed the two partitions and failed the top.
That fault test has not been repeated on the current files.

Read-back
~~~~~~~~~

``make handoff-check`` reads every view of the hand-off folder once. It
builds nothing, so a missing view fails it, and it fails on an error or a
warning while reading, a missing file or a line that it cannot parse. Each
session prints one verdict.

.. list-table::
   :header-rows: 1

   * - view
     - session
     - what must hold
   * - LEF
     - openroad, ``read_lef`` after the kit's technology LEF
     - one macro of the level's name, class BLOCK, with exactly the pin
       order's pins, each with a shape on its listed layer
   * - SPEF with the netlist
     - sta, once per corner (the top with the partitions' models of that
       corner)
     - the netlist links, the SPEF reads without a warning, and every
       driver with a load is annotated
   * - Liberty
     - sta, once per corner
     - the library's name, voltage and temperature are the corner's, the
       pins and directions are the pin order's, and every pin has a timing
       arc, apart from the ports that the netlist leaves unread or tied and
       those that the model holds constant (``scan_en`` at the top)
   * - pin order
     - ``cmp``
     - doc/pins/ holds the hand-off's file
   * - GDS, SDC, budgets
     - file test
     - present and not empty

We ran it on the views of cluster and load-store run 13 after their ECO
and of top run 12 after its clock ECO and hold ECO (build/handoff,
2026-12-23), and all 24 verdicts passed. The partitions' GDS, netlists and
SPEF in that folder were written on 2026-12-22 from the same partition
databases and were not written again. Examples:

.. code-block:: text

   PASS handoff lef cluster: spa_cluster, class BLOCK, 99.306 x 139.050 um, 334 pins as in the pin order
   PASS handoff spef lsu slow: lsu.spef on lsu.v, every loaded driver of 29047 nets annotated (19 drivers without loads), 36 ports unread or tied
   PASS handoff lef array: spa_array, class BLOCK, 276.210 x 368.280 um, 506 pins as in the pin order
   PASS handoff liberty array fast: spa_array at 0.77 V and 0.0 C, 506 pins as in the pin order (supplies VDD, VSS as plain inputs), 677 arc sets, 29 unread, tied or constant pins without an arc

The pins without an arc are the cluster's ``uop_data[127:105]``, which the
cluster does not read, the load-store unit's unread ``axi_bid``,
``axi_rid`` and top two bits of each index word, and its constant
``axi_arid``, ``axi_awid``, ``axi_arburst``, ``axi_awburst`` and top four
bits of ``axi_arlen`` and ``axi_awlen``. The top shows the same AXI ports.
``scan_en`` has no arc in the top's models, which hold it low. The
partitions' models time it, since they are written with it free.

The fault test has not been repeated on the current views. We ran it on a
copy of the earlier hand-off folder of partition runs 12 and top run 8
(build/handoff-dev) with four faults: the pin ``xsw_tx_data[7]`` taken out
of the cluster's LEF, the load-store SPEF cut to 80% of its lines, the top's
SS model under the TT model's name, and two rows of the load-store pin order
swapped. It found each of them and failed (the load-store Liberty sessions
fail too, because their SPEF session wrote no port list):

.. code-block:: text

   FAIL handoff lef cluster: 1 pin problems: xsw_tx_data[7] is missing
   FAIL handoff spef lsu slow: read_spef build/handoff-dev-bad/lsu/lsu.spef: Error: 1670 build/handoff-dev-bad/lsu/lsu.spef line 1294698, syntax error
   FAIL handoff liberty lsu slow: missing build/handoff-dev-bad/check/lsu_quiet_ports_slow.txt, which the SPEF read-back writes
   FAIL handoff liberty array typ: nominal 0.63 V and 100.0 C, expected 0.70 V and 25.0 C
   FAIL handoff pin_order lsu: doc/pins/lsu_pins.csv differs from build/handoff-dev-bad/lsu/lsu_pins.csv or is missing
   handoff-check: 9 failed

View accuracy
-------------

The Liberty models of the hand-off are written by
scripts/handoff/timing_view.tcl, one openroad session for each level and
corner, from the level's routed database, SPEF and ``func`` SDC. The top's
flow still writes its own partition models with flow/array/abstract.tcl
(``write_timing_model``), so that the release's top database builds as
before, and ``HANDOFF_WRITER=flow/array/abstract.tcl`` writes a hand-off
folder with that writer for a comparison. The hand-off writer keeps the
cell, the pins and the ``clk`` pin's clock tree arcs of
``write_timing_model`` and replaces the rest:

- Every input has setup and hold constraints as tables over the slew at
  ``clk`` (5 to 80 ps) and at the input (5 to 320 ps). Each value is the
  worst slack from the pin with the input launched at the clock edge,
  taken with the level's own derates, so that the partition's OCV is in the
  check arc. The top does not derate a check arc.
- Every output has two clock-to-output arcs, from the latest and from the
  earliest path, as tables over the slew at ``clk`` and the load (1.44 to
  92.16 fF). Each arrival is read at the pin with the partition's wire
  inside and divided by the top's 5% derate, so that the top reads the
  partition's own early and late arrival. The latest arc carries ``when :
  "clk"`` and the earliest ``when : "!clk"``. ``clk`` is never held
  constant, so a timer keeps both, takes the later for setup and the
  earlier for hold.
- An input carries the range of its net's capacitance, pins and wire, and
  an output carries none, because its tables hold the wire already.

The models therefore assume the specification's 5% derate at the top, and
a timer that honours arc conditions. A timer that drops a conditional arc
loses either the earliest or the latest path of an output.

``make handoff-timing`` compares two timings with flat timing of the same
netlists and SPEF, at SS and FF in ``func``:

- the top on the partitions' models, each path between a partition and a
  spine register or a top port keyed by its end outside the partition,
- the top's own model, placed in a netlist of its ports and given the port
  budgets from the arrival of the register that flat timing's
  ``at_mean_arrival`` chose (scripts/handoff/port_timing.tcl), port by port.

It fails where a model reads more slack than flat timing by more than the
margins that an integrator keeps (What remains, below, and
``HANDOFF_VIEW_MARGIN``). ``HANDOFF_TRACE`` names ends whose worst paths
are reported stage by stage in both timings.

Causes
~~~~~~

We traced the largest differences of the flow's models on the databases of
the release 1.3 rebuild (cluster and load-store run 13 after their ECO, top
run 14 after its ECOs), read from build/handoff-g4/before, whose
partition models and LEFs are byte for byte those of build/array/views.
The rows below name the path of each trace and the constraint or arc of
the model, read from the two writers' Liberty files at the slews and loads
that the top's path shows.

.. list-table::
   :header-rows: 1

   * - cause in the flow's models
     - paths
     - traced path and figures
   * - constraints without the partition's OCV: ``write_timing_model``
       takes them without derates
     - into a partition, setup and hold
     - ``u_spine_mem/ix_valid[8]`` into the load-store unit's
       ``mem_ix_valid[0]``, SS: setup constraint 89.9 ps, 115.8 ps with
       the derates at the same slews; ``scan_head_q[3]`` into
       ``scan_in[1]`` of cluster 1, SS: hold constraint -10.9 ps, 15.6 ps
       with the derates
   * - constraints at one data slew, the SDC's BUFx4 at the pin (13.8 ps
       at ``mem_ix_valid[0]`` at SS)
     - into a partition, mostly setup
     - ``mem_ix_valid[0]`` sees 207.4 ps from a long spine net, and its
       first hold buffer takes the setup constraint from 115.8 to 184.3 ps;
       ``u_stream_ctl/cfg_buffer[0]`` into cluster 1, FF: 189.1 ps at the
       pin, constraint from 1.5 to 54.2 ps
   * - constraints and arcs at zero slew on ``clk`` (the top's tap gate
       gives 27 to 47 ps at SS)
     - both ways
     - setup constraint at ``mem_ix_valid[0]`` -6.1 ps, hold constraint
       at ``scan_in[1]`` +11.4 ps, clock-to-output of ``stat_ld_busy``
       +7.4 ps, each at the top's slew
   * - one clock-to-output arc, from the latest path, which the top shortens
       by its early derate for hold
     - out of a partition, hold
     - ``mem_ld_data[4]`` into ``u_spine_mem/ld_data[4]``, SS: the arc
       is 560.7 ps, the earliest path 531.1 ps at the same load (the kit's
       pins have a smaller capacitance for early delays), 27.8 ps of hold
       too many; ``axi_wlast``, SS: the arc is 588.5 ps, from the latest
       path (``u_wr/u_w/valid``), the earliest path from
       ``u_wr/u_w/data[144]`` 434.3 ps, 137.5 ps of hold too many at the
       port
   * - one capacitance at an input and at ``clk``, the larger, which the
       top's driver also sees on an early path
     - both ways
     - the load-store unit's tap gate drives ``clk`` 2.4 ps later at SS on
       the early capture path of ``mem_ix_valid[0]``; the spine driver of
       ``mem_st_data[46]`` is 5.2 ps later on the hold path from
       ``u_spine_mem/st_data[302]``
   * - clock-to-output tables extended from one load with the output
       buffer's own table at zero input slew
     - out of a partition, setup
     - ``stat_ld_busy`` into ``u_stream_ctl/ld_busy_q``, SS: data
       12.6 ps early at the register, of which 7.4 ps is the ``clk`` slew

The stage-by-stage trace of the largest difference, ``u_spine_mem/ix_valid[8]``
into ``mem_ix_valid[0]`` at SS, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - flat
     - flow's models
     - hand-off models
   * - data at the load-store unit's pin (slew 207 ps)
     - 667.6
     - 667.5
     - 667.5
   * - capture clock at the unit's tap gate output
     - 1,453.8
     - 1,456.2
     - 1,454.7
   * - the unit's share: the model's setup constraint, in flat timing the
       data from the pin to the register less the clock from the tap output
       plus library setup
     - 177.1
     - 89.9 (``clk`` pin 1.0 after the tap output)
     - 178.2 (``clk`` pin 0.9 after the tap output)
   * - slack
     - 583.1
     - 673.8
     - 584.0

The other candidates are not causes here. Both writers hold one corner per
session and drive ``clk`` without a cell. The clock tree arcs do not enter
a check in OpenSTA: on a small test cell, moving both by 400 ps or more
changed no slack. One difference lies in the comparison, not in the
models: timed on the partitions' models, the top's ``at_mean_arrival``
counts the spine's registers only and chooses another reference for the
port budgets, 421.5 to 483.8 ps against 423.0 to 490.1 ps flat at SS and
273.7 to 313.6 ps against 267.9 to 309.5 ps at FF. The rows between a
partition and a port move by up to 6.3 ps with it.

Before and after
~~~~~~~~~~~~~~~~

Models minus flat, in ps, as range and mean over the ends, on the same
databases. The flow's models are build/handoff-g4/before, written with
``HANDOFF_WRITER=flow/array/abstract.tcl``, and the hand-off models are
build/handoff-g4/after, each by ``make cluster-handoff lsu-handoff
array-handoff`` and ``make handoff-timing`` on 2026-12-24. The first
table times the top on the partitions' models.

.. list-table::
   :header-rows: 1

   * - paths, check
     - ends
     - SS flow's
     - SS hand-off
     - FF flow's
     - FF hand-off
   * - out of a partition, setup
     - 569
     - +3.1 to +12.7 (+9.2)
     - -6.1 to -0.9 (-2.8)
     - +0.4 to +6.5 (+1.7)
     - -3.8 to -1.0 (-2.7)
   * - out of a partition, hold
     - 569
     - +6.5 to +27.8 (+16.8)
     - -0.2 to +4.3 (+2.1)
     - +2.9 to +13.7 (+11.0)
     - +0.4 to +2.9 (+2.1)
   * - into a partition, setup
     - 894
     - +13.1 to +90.7 (+34.1)
     - +0.3 to +2.1 (+1.4)
     - +10.6 to +68.1 (+22.1)
     - +0.6 to +2.4 (+1.7)
   * - into a partition, hold
     - 894
     - -37.1 to +33.8 (+8.3)
     - -3.0 to -1.1 (-2.3)
     - -20.9 to +15.6 (+5.1)
     - -3.2 to -1.2 (-2.4)
   * - load-store unit to a port, setup
     - 228
     - +0.2 to +2.0 (+1.4)
     - -9.0 to -7.4 (-7.8)
     - +5.7 to +6.9 (+6.4)
     - +2.0 to +2.8 (+2.6)
   * - load-store unit to a port, hold
     - 228
     - +16.0 to +137.5 (+23.2)
     - +2.2 to +3.6 (+2.6)
     - +3.5 to +50.1 (+7.3)
     - -4.8 to -4.1 (-4.6)
   * - port to the load-store unit, setup
     - 138
     - +21.2 to +35.8 (+27.9)
     - +6.6 to +7.2 (+7.0)
     - +5.2 to +13.5 (+8.8)
     - -3.6 to -3.1 (-3.2)
   * - port to the load-store unit, hold
     - 138
     - +26.1 to +39.9 (+34.4)
     - -2.9 to -2.2 (-2.6)
     - +19.5 to +26.5 (+23.9)
     - +4.2 to +4.7 (+4.4)

Between the partitions and the spine the worst slack on the hand-off
models is within 3.2 ps of flat timing's (SS setup 542.0 and 373.2 ps
against 544.6 and 371.3 ps, FF hold 29.4 and 94.7 ps against 27.1 and
97.8 ps). The port rows carry the
shift of the budget reference above, for example 6.3 ps of the 7.0 ps
into the unit at SS.

The second table times the top's own model at its ports with flat timing's
reference register. Before this change the comparison left these paths
out.

.. list-table::
   :header-rows: 1

   * - ports, check
     - ends
     - SS flow's
     - SS hand-off
     - FF flow's
     - FF hand-off
   * - ``axi_*`` inputs, setup
     - 138
     - +22.9 to +37.5 (+29.7)
     - +0.3 to +1.0 (+0.7)
     - +15.2 to +23.5 (+18.8)
     - +0.5 to +1.0 (+0.9)
   * - ``axi_*`` inputs, hold
     - 138
     - +45.6 to +60.0 (+54.0)
     - -1.6 to -0.9 (-1.4)
     - +24.3 to +31.6 (+28.9)
     - -1.6 to -1.1 (-1.4)
   * - ``axi_*`` outputs, setup
     - 228
     - +11.4 to +13.4 (+12.8)
     - -2.9 to -1.3 (-1.7)
     - +3.9 to +5.1 (+4.6)
     - -2.2 to -1.4 (-1.6)
   * - ``axi_*`` outputs, hold
     - 228
     - +17.2 to +138.6 (+24.3)
     - +0.8 to +2.2 (+1.2)
     - +11.6 to +58.2 (+15.4)
     - +1.0 to +1.6 (+1.1)
   * - ``ctl_*``, reset and ``scan_in`` inputs, setup
     - 63
     - +32.7 to +38.0 (+36.3)
     - -0.2 to 0.0 (0.0)
     - +19.7 to +22.2 (+21.4)
     - -0.1 to 0.0 (0.0)
   * - ``ctl_*``, reset and ``scan_in`` inputs, hold
     - 63
     - +43.0 to +46.3 (+44.4)
     - -0.2 to 0.0 (-0.1)
     - +25.5 to +27.0 (+26.2)
     - -0.1 to 0.0 (0.0)
   * - ``ctl_*`` and ``scan_out`` outputs, setup
     - 45
     - +5.0 to +5.8 (+5.3)
     - -0.2 to -0.1 (-0.2)
     - +2.3 to +3.1 (+2.6)
     - -0.1 to 0.0 (-0.1)
   * - ``ctl_*`` and ``scan_out`` outputs, hold
     - 45
     - +14.3 to +22.3 (+19.8)
     - 0.0 to +0.1 (+0.1)
     - +9.1 to +15.1 (+13.5)
     - 0.0 to 0.0 (0.0)

Flat timing reads the worst port slack as 87.8 ps of setup at SS
(``axi_arready``) and 30.1 ps of hold at FF (``scan_in[2]``), and the
top's hand-off model reads 88.5 and 30.1 ps. The flow's model of the top
read up to 138.6 ps more hold at ``axi_wlast``, from the load-store unit's
single clock-to-output arc. On the flow's models ``make handoff-timing``
fails at both corners (2,648 crossing ends and 903 port ends beyond the
margins at SS), and on the hand-off models it passes at both.

What remains
~~~~~~~~~~~~

On the hand-off models the largest excesses over flat timing are, between
the partitions and the spine, 4.3 ps of hold (``u_spine_mem/ld_data[85]``
and ``u_xsw/rx_data[16]``, out of a partition at SS) and 2.4 ps of setup
(into a partition at FF). Between the load-store unit and the ports they
are 4.7 ps of hold and 7.2 ps of setup, most of it the budget reference,
and at the top's own model 2.2 ps of hold. The hold excess out of a
partition comes from the partition's ``clk`` net. The model gives the tap
gate that net's capacitance at the pin, while flat timing sees part of it
behind the wire's resistance. On ``u_xsw/rx_data[16]`` the tap gate's
output is 2.3 ps later on the model at SS, and the rest of the 4.2 ps lies
in the cluster's tree below its pin. A Liberty model cannot describe that
wire. Between the points of a table a timer interpolates, which the
comparison does not exercise at every slew.

An integrator who times with these models must keep 10 ps of setup and
6 ps of hold beyond the limits, at SS and FF, which covers the largest
excess above with about 1.3 ps to spare for hold. Flat timing (Flat timing and
clock figures) stays the judge of every path between levels. Not compared:
the TT models, which serve power only, the ``shift`` mode, and slews or
loads outside the tables' axes, where a timer extrapolates.

Sign-off and open items
-----------------------

One ``make signoff`` from a clean checkout of commit ``5031b22`` built
every level and both ECOs and gave SIGNOFF PASS on the cluster (29
checks), on the changed unit lsu_eco (30) and on the changed top array_eco
(31), and on release 1.3's lsu (29) and array (30). The project's own
checks pass on the changed levels in the same run (Releases). Further
notes for integration:

- signoff/pending holds one row. Release 1.3's own top keeps two short
  hops of the H-tree below M6 (``clk_host`` and ``clk_spine``), so its tap
  report fails. Release 1.4's top, the one handed over, routes both across
  M6, and its tap report passes.
- The hand-off models read at most 4.7 ps more hold and 7.2 ps more setup
  than flat timing (View accuracy), so an integrator keeps 6 ps of hold
  and 10 ps of setup. Flat timing passes on every path (hold +6.7 ps at FF).
- The power of the SRAM and register-file macros is only what their
  Liberty states, so power and drop are estimates there (the sign-off
  command's note on every level).

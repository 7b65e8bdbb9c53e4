Integration notes
=================

The lane array is handed over as one hardened block, ``spa_array``, which
holds four copies of the cluster partition, one load-store partition and the
spine with the two microcode macros. The chip places eight of them. The
array has one clock, one supply pair and no asynchronous input, and every
port is registered next to its pin. The behaviour at the ports is specified
in the interface note (Lane array interface), and this note gives what the
chip needs to place and connect the block.

The current databases are cluster and load-store run 13 with their
routed-database ECO and top run 12, placed, balanced and routed on the views
of those partitions. All three pass their sign-off runs; two flat clock
figures at SS stay open (Not signed off). The flat clock figures, the tap
report, the view accuracy and the open items below are from these runs.
The other figures of this note name the earlier run that gave them (cluster
and load-store run 12, top runs 8 to 10) and were not taken again on run
13 and 12, apart from those in the README's targets table.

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
     - runs
   * - ``spa_cluster``
     - 100.656 x 140.940
     - flow/cluster/config.mk
     - 4 to 12
   * - ``spa_lsu``
     - 176.472 x 58.860
     - flow/lsu/config.mk
     - 1 to 11
   * - ``spa_lsu``
     - 185.328 x 63.720
     - flow/lsu/config.mk
     - 12
   * - ``spa_array``
     - 276.048 x 368.010 (0.1016 mm2)
     - derived from the partition views
     - top runs 4 to 8
   * - ``spa_array``
     - 279.288 x 372.330 (0.1040 mm2)
     - derived from the partition views
     - top run 9

The plan derives the run 12 outlines from routed areas (Floorplan,
Partition outlines). Top run 9 is the first top on them. The load-store
outline of run 12 gives it a die of 279.288 x 372.330 um (0.1040 mm2), with
a lower channel of 9.99 um and the load-store unit at x = 47.088 um. Both
dies stand 4:3 with the long side north to south, within the die-area goal
of 106,100 um2.

Pins and keep-outs
------------------

Every signal pin is on M5, on the north or the south edge. The positions
below are from the routed databases of top runs 9 and 10, which place the
pins within the same ranges in a different order. The pin order file
doc/pins/array_pins.csv lists every pin along its edge with its layer,
position and budget (Hand-off views).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - position along the edge (um, runs 9 and 10)
   * - south
     - ``axi_*`` (AXI4 master, 128-bit data)
     - 394
     - 47.8 to 230.9, under the load-store unit
   * - north
     - ``clk``
     - 1
     - 140.076, the middle of the spine
   * - north
     - ``ctl_*`` (register port), ``rst_n``, ``por_n``, ``scan_en``,
       ``scan_in[10:0]``, ``scan_out[10:0]``
     - 109
     - 102.7 to 176.6, over the spine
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

Flat clock figures, from scripts/clock_figures.tcl on top run 12 with the
routed partitions of runs 13 after their ECO (runs/flat_timing.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - insertion delay, ``clk`` pin to the latest sink
     - 579.2 ps
     - 380.7 ps
     - at most 595 ps
   * - skew
     - 138.6 ps (fails)
     - 97.7 ps
     - at most 100 ps
   * - spread of the five partition taps
     - 9.2 ps
     - 8.1 ps
     - within 25 ps
   * - mean arrival, partition registers
     - 492.9 ps
     - 310.4 ps
     -
   * - mean arrival, host tap registers (register port)
     - 484.6 ps
     - 307.2 ps
     - within 25 ps of the partitions' mean
   * - mean arrival, spine tap registers
     - 463.2 ps (29.7 ps early, fails)
     - 303.1 ps
     - within 25 ps of the partitions' mean

In run 12 the load-store unit's gated store entries arrive last
(``g_lane[0]`` entry 11, 579.2 ps at SS) and the spine tap's registers first
(``u_spine_uop/north_data[112]``, 440.6 ps). Top run 9 on partition runs 12
read 634.7 ps of insertion and 172.3 ps of skew at SS, and top run 8 on
partition run 10 755.2 ps and 281.9 ps.

The tap report of top run 12 (``make array-tap-report``, runs/array/taps.rst)
passes at both corners: it estimates the taps from the partitions' views
(spread 11.8 ps at SS) and finds the H-tree's route guides on M6 and M7
only. In top run 9 it had failed on 8 stretches of ``clk_centre`` on M4 and
M5. Its estimate of the spine tap at SS (3.1 ps from the partitions' mean)
differs from flat timing's 29.7 ps; flat timing is the measure.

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
     - bumps (run 9 die)
     - first centre (um)
     - IR sources
   * - ``VDD``
     - 35 (5 x 7)
     - 27.144, 23.665
     - 210 points on M9
   * - ``VSS``
     - 35 (5 x 7)
     - 52.144, 48.665
     - 210 points on M9

The lattice is placed from the die centre by flow/array/bumps.tcl, so it
moved with the die of run 9. On the die of run 8 the first centres were
25.524, 21.505 um (VDD) and 50.524, 46.505 um (VSS). Note that the top's
abstract shows its supply as strap ends on the east and west edges and M9
only as an obstruction. The bump connection is therefore not described by
the abstract.

The specification's 3% static drop is shared between the levels, whose drops
add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
   * - top, bumps to the partition pins
     - 2.0%
     - 1.59% VDD (11.1 mV), 1.29% VSS (9 mV), passes (top run 9 sign-off)
   * - ``spa_cluster``
     - 1.0%
     - 0.33% VDD, 0.29% VSS (run 12 sign-off)
   * - ``spa_lsu``
     - 1.0%
     - 0.35% VDD, 0.29% VSS (run 12 sign-off)

Power at TT from ``make idle-power`` on the routed databases of partition
runs 12 and top run 9, read from their own build folders. Full load is the
steady-state window of the ``workload`` run (load, kernel and store
overlapped). Parked is 300 cycles of a wait after the same run has
finished, with every partition tap closed and the SRAM chip enables low.
The last columns park the array in the same way after the ``kernel_tail``
run, whose kernel leaves input unread (design review R2-5).

.. list-table::
   :header-rows: 1

   * - level
     - cells, full load (mW)
     - cells, parked (mW)
     - cells, parked after ``kernel_tail`` (mW)
     - macros, full load (mW)
     - macros, parked (mW)
   * - top, own cells
     - 9.859
     - 7.533
     - 7.535
     - 4.562
     - 4.562
   * - ``spa_cluster``, each
     - 22.60 to 22.78
     - 0.131 to 0.132
     - 0.128 to 0.129
     - 9.193
     - 0.516
   * - ``spa_lsu``
     - 12.546
     - 0.136
     - 0.138
     - 17.732
     - 0.516
   * - array
     - 113.070
     - 8.194
     - 8.188
     - 59.065
     - 7.140

One array takes about 172 mW at full load and 15.3 mW parked, and eight take
about 1.38 W and 123 mW. Parked power is mostly the top's own registers on
the two spine taps, which never stop, and the microcode macros. The
standard-cell ratio is 7.25% parked after the workload and 7.24% after
``kernel_tail``, against the specification's 15% limit. Top run 8 on the
same partitions gave 6.65% and 6.64%, and the rise is in the top's own cells
(7.533 mW parked against 6.807 mW). Sign-off's power check, averaged over the
whole ``workload`` run rather than its steady window, gives 114.5 mW for the
array (top run 9).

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
until nothing is outstanding. The array leaves reset in the eighth cycle
after both pins are high, or two cycles after the drain ends if that is
later. A NoC that never answers therefore holds the array in reset. While in
reset ``ctl_ack`` stays low and the AXI valid and ready outputs stay low
apart from the drain. A register request held across reset is acknowledged
once reset ends. Microcode and SRF contents survive both resets.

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
   * - lengths (top run 9)
     - 2,409 (chains 0 to 7) and 2,408 (chains 8 to 10), 26,496 flops

From top run 9 on, each chain starts at a scan head register in the top,
which is part of the RTL (``scan_head_q``) from run 10 on.
Top run 8 had chains of 2,408 and 2,407 flops, 26,485 in all. Every stage
inverts, because the ASAP7 scan flop has only an inverted output, so a
chain of odd length (chains 0 to 7 in run 9) returns its input inverted.
The shift simulation passes on the final netlists of top run 9 and cluster
and load-store run 12, through all 11 chains with a balance of 0.0% (Design
for test). From partition run 12 on, the chains are re-ordered inside each
partition after the clock tree, which keeps their lengths.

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

In the sign-off of top run 9 every port path met setup and hold at SS, TT
and FF in both modes. The worst setup at SS is +94.7 ps at ``scan_in[8]``,
now that each scan input starts at a head register (run 8 read -20.3 ps
on ``scan_in[4]``). The one hold miss at FF, -5.2 ps, is a scan
link inside the spine. We read the port slack once more in sta, in ``func``
on sign-off's database, parasitics and partition models of that run:

.. list-table::
   :header-rows: 1

   * - ports
     - worst setup slack at SS (ps)
     - worst hold slack at FF (ps)
   * - ``axi_*`` inputs
     - 151.4
     - 46.4
   * - ``axi_*`` outputs
     - 233.4
     - 133.4
   * - ``ctl_*`` inputs, ``rst_n``, ``por_n``
     - 103.0
     - 3.6
   * - ``ctl_*`` outputs
     - 334.8
     - 44.9
   * - ``scan_in``
     - 94.7
     - 33.3
   * - ``scan_out``
     - 123.1
     - 70.6

Note that the register-port inputs keep only 3.6 ps of hold at FF
(``ctl_addr[1]`` into ``u_host``), where run 8 kept 21.1 ps. Flat timing of
run 9, which follows the AXI paths to the load-store unit's own registers,
reads 120.3 ps of setup at SS and 31.0 ps of hold at FF on the AXI inputs,
and 233.3 ps and 121.7 ps on the outputs.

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

In flat timing of top run 9 with partition runs 12 the crossings keep at
least 85.9 ps of hold at SS and 9.0 ps at FF (the load-store unit's write
error flag into ``u_host``). Top run 8 with partition run 10 had -5.4 ps at
FF. On their own, the sign-off runs 12 of both partitions miss hold at their
input registers, where the input is timed against the port budget (cluster
-15.4 ps, load-store unit -36.1 ps). Flat timing, with the spine registers
that really drive them, has no miss on those paths.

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

``make handoff`` writes the views of every level into build/handoff/LEVEL/
from the level's signing database, the results of its final stage.
``HANDOFF`` names another folder, and ``HANDOFF_RESULTS_<level>`` another
results folder for one level.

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

- Each timing model is written by flow/array/abstract.tcl in an openroad
  session that holds only its own corner, because with several corners
  loaded the fast model takes the slow clock-to-output delays. The top's
  models are written on the partitions' models of the same corner.
- The partitions' models and LEFs are written as the top's flow writes its
  own, with ``scan_en`` left free. Made from run 12, they are byte for byte
  the views that top run 9 reads. The top's own models hold ``scan_en`` low,
  as ``func`` does.
- The models are scalar. A setup or hold constraint is one value, taken at
  the input driver of the partition's SDC, and the clock pin carries a
  minimum and a maximum tree path. The supplies ``VDD`` and ``VSS`` stand as
  plain inputs without capacitance.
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

The committed files come from cluster and load-store run 12 and top run 9.
A level's file changes with its next run and must then be written again. On
a copy of doc/pins/ from top run 8 with the x position of ``scan_in[5]``
changed in the top's file, ``make pin-order-check`` passed the two
partitions and failed the top. It has not been repeated on the files of
run 9.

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

We ran it on the views of cluster and load-store run 12 and top run 9
(build/handoff), and all 24 verdicts passed, for example:

.. code-block:: text

   PASS handoff lef cluster: spa_cluster, class BLOCK, 100.656 x 140.940 um, 334 pins as in the pin order
   PASS handoff spef lsu slow: lsu.spef on lsu.v, every loaded driver of 28986 nets annotated (436 drivers without loads), 36 ports unread or tied
   PASS handoff lef array: spa_array, class BLOCK, 279.288 x 372.330 um, 506 pins as in the pin order
   PASS handoff liberty array fast: spa_array at 0.77 V and 0.0 C, 506 pins as in the pin order (supplies VDD, VSS as plain inputs), 677 arc sets, 29 unread, tied or constant pins without an arc

The pins without an arc are the cluster's ``uop_data[127:105]``, which the
cluster does not read, the load-store unit's unread ``axi_bid``,
``axi_rid`` and top two bits of each index word, and its constant
``axi_arid``, ``axi_awid``, ``axi_arburst``, ``axi_awburst`` and top four
bits of ``axi_arlen`` and ``axi_awlen``. The top shows the same AXI ports.
``scan_en`` has no arc in the top's models, which hold it low. The
partitions' models time it, since they are written with it free.

The fault test has not been repeated on run 9. We ran it on a copy of the
earlier hand-off folder of partition runs 12 and top run 8
(build/handoff-dev) with four faults: the pin ``xsw_tx_data[7]`` taken out
of the cluster's LEF, the load-store SPEF cut to 80% of its lines, the top's
SS model under the TT model's name, and two rows of the load-store pin order
swapped. It found each of them and failed
(the load-store Liberty sessions fail too, because their SPEF session wrote
no port list):

.. code-block:: text

   FAIL handoff lef cluster: 1 pin problems: xsw_tx_data[7] is missing
   FAIL handoff spef lsu slow: read_spef build/handoff-dev-bad/lsu/lsu.spef: Error: 1670 build/handoff-dev-bad/lsu/lsu.spef line 1294698, syntax error
   FAIL handoff liberty lsu slow: missing build/handoff-dev-bad/check/lsu_quiet_ports_slow.txt, which the SPEF read-back writes
   FAIL handoff liberty array typ: nominal 0.63 V and 100.0 C, expected 0.70 V and 25.0 C
   FAIL handoff pin_order lsu: doc/pins/lsu_pins.csv differs from build/handoff-dev-bad/lsu/lsu_pins.csv or is missing
   handoff-check: 9 failed

View accuracy
-------------

The top was timed in sta on the partitions' Liberty models and then flat,
with the same netlists and SPEF of the hand-off folder, in ``func`` with the
same uncertainty and 5% derates (``make handoff-timing``). Each path between
a partition and a spine register is keyed by its spine end: the endpoint of
a path that leaves a partition, the startpoint of one that enters it. The
AXI paths between the load-store unit and the top's ports are left out.

The figures come from the hand-off folder of cluster and load-store run 13
after their routed-database ECO and top run 12, which was placed, balanced
and routed on the views of those partitions (``make handoff-timing`` on
2026-12-22).

.. list-table::
   :header-rows: 1

   * - paths, check, corner
     - ends
     - worst flat (ps)
     - worst on models (ps)
     - models minus flat (ps), range and mean
   * - out of a partition, setup, SS
     - 569
     - 516.4
     - 526.3
     - +5.0 to +17.8 (+9.8)
   * - out of a partition, hold, SS
     - 569
     - 132.3
     - 147.8
     - +0.1 to +26.7 (+16.5)
   * - into a partition, setup, SS
     - 894
     - 411.2
     - 434.4
     - +12.5 to +95.0 (+33.3)
   * - into a partition, hold, SS
     - 894
     - 172.4
     - 203.2
     - -42.4 to +32.7 (+9.4)
   * - out of a partition, setup, FF
     - 569
     - 847.6
     - 848.9
     - +0.4 to +13.0 (+1.8)
   * - out of a partition, hold, FF
     - 569
     - 31.9
     - 42.9
     - -4.7 to +13.6 (+10.9)
   * - into a partition, setup, FF
     - 894
     - 749.4
     - 768.9
     - +10.3 to +65.9 (+21.9)
   * - into a partition, hold, FF
     - 894
     - 78.0
     - 93.4
     - -22.6 to +16.2 (+5.3)

The models read more slack than flat timing on almost every path, so a
result on them is not a sign-off figure. Out of a partition they read up to
13.6 ps more hold at FF (run 9: 6 to 15 ps). A model has one clock-to-output delay per arc for
setup and hold alike, which the top's early derate shortens less than flat
timing's own early path through the partition's tree, clock gate and hold
buffer (traced on top run 8, where flat timing read -4.5 ps at
``u_spine_mem/ix_data[103]`` and the models +7.2 ps). In run 9 the worst such
path, into ``u_host/write_error_q``, reads 9.0 ps flat and 18.8 ps on the
models.

Into a partition the models read up to 95 ps more setup slack at SS and
66 ps at FF. On top run 8 the largest differences were on the ``uop_data``
inputs, where the model's scalar setup constraint at the pin is longer than
the path that flat timing traces to the input register. We have not traced
how ``write_timing_model`` arrives at that constraint. Flat timing (Flat timing and clock
figures) stays the judge of every path between levels.

Not signed off
--------------

Every open item stands in signoff/pending with its figure. Cluster and
load-store unit run 13 with their routed-database ECO pass their sign-off
runs, and so do every own script on them and on top run 12 (README,
Status). What remains for integration:

- Flat skew at SS, 138.6 ps against 100 ps (97.7 ps at FF passes): the
  spine tap's registers arrive first (``u_spine_uop/north_data[112]``,
  440.6 ps) and the load-store unit's gated store entries last (579.2 ps).
- The spine tap's mean sink arrival at SS, 29.7 ps from the partitions'
  mean against 25 ps (7.2 ps at FF).
- The partitions' models read up to 13.6 ps more hold than flat timing on
  paths out of a partition at FF (View accuracy). Flat timing passes on
  every path (hold +6.7 ps at FF).
- The power of the SRAM and register-file macros is only what their
  Liberty states, so power and drop are estimates there (the sign-off
  command's note on every level).

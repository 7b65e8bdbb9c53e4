Integration notes
=================

The lane array is handed over as one hardened block, ``spa_array``, which
holds four copies of the cluster partition, one load-store partition and the
spine with the two microcode macros. The chip places eight of them. The
array has one clock, one supply pair and no asynchronous input, and every
port is registered next to its pin. The behaviour at the ports is specified
in the interface note (Lane array interface), and this note gives what the
chip needs to place and connect the block.

The array is not signed off. The last complete top is run 8, built on the
routed views of partition run 10. Run 12 of both partitions has been routed
and has had a sign-off run of its own, and no top has been built on it yet.
Each figure below names the run that gave it, and the open items are
listed at the end.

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

The plan derives the run 12 outlines from routed areas (Floorplan,
Partition outlines). The load-store outline of run 12 will give the next
top run a die of 279.288 x 372.330 um (0.1040 mm2), with a lower channel of
9.99 um and the load-store unit at x = 47.088 um. We computed these with the
outline script's rules, and no top run has used them yet. Both dies stand 4:3 with the
long side north to south, within the die-area goal of 106,100 um2.

Pins and keep-outs
------------------

Every signal pin is on M5, on the north or the south edge. The positions
below are from the routed database of top run 8, and the order along each
edge is written by ``make handoff`` to ``array_pins.csv``.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - position along the edge (um, run 8)
   * - south
     - ``axi_*`` (AXI4 master, 128-bit data)
     - 394
     - 50.4 to 225.0, under the load-store unit
   * - north
     - ``clk``
     - 1
     - 137.580, the middle of the spine
   * - north
     - ``ctl_*`` (register port), ``rst_n``, ``por_n``, ``scan_en``,
       ``scan_in[10:0]``, ``scan_out[10:0]``
     - 109
     - 102.7 to 173.4, over the spine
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

Flat clock figures, from scripts/clock_figures.tcl on top run 8 with the
routed partitions of run 10 (Flat timing and clock figures, top run 8):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - insertion delay, ``clk`` pin to the latest sink
     - 755.2 ps (fails)
     - 546.0 ps
     - at most 595 ps
   * - skew
     - 281.9 ps (fails)
     - 245.1 ps (fails)
     - at most 100 ps
   * - spread of the five partition taps
     - 13.3 ps
     - 9.2 ps
     - within 25 ps
   * - mean arrival, partition registers
     - 544.4 ps
     - 355.2 ps
     -
   * - mean arrival, host tap registers (register port)
     - 587.2 ps
     - 377.3 ps
     -

The latest sinks and the skew are set by the gated index entries of
load-store run 10, whose clock nets routed at up to five times their
half-perimeter. Load-store run 11 moved its register files for this, and its
routed database has not yet been timed flat with the top.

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
     - bumps (run 8 die)
     - first centre (um)
     - IR sources
   * - ``VDD``
     - 35 (5 x 7)
     - 25.524, 21.505
     - 210 points on M9
   * - ``VSS``
     - 35 (5 x 7)
     - 50.524, 46.505
     - 210 points on M9

The lattice is placed from the die centre by flow/array/bumps.tcl, so it
moves with the next die. Note that the top's abstract shows its supply as
strap ends on the east and west edges and M9 only as an obstruction. The
bump connection is therefore not described by the abstract.

The specification's 3% static drop is shared between the levels, whose drops
add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
   * - top, bumps to the partition pins
     - 2.0%
     - 2.20% VDD, 2.31% VSS (top run 8 sign-off, fails)
   * - ``spa_cluster``
     - 1.0%
     - not computed (run 10's SRAM grid is open)
   * - ``spa_lsu``
     - 1.0%
     - 0.38% VDD, 0.29% VSS (run 11 sign-off)

Power at TT from ``make idle-power`` on the routed databases of top run 7
and partition run 10. Full load is the steady-state window of the
``workload`` run (load, kernel and store overlapped). Parked is the array
after the ``kernel_tail`` run, with every partition tap closed and the SRAM
chip enables low.

.. list-table::
   :header-rows: 1

   * - level
     - cells, full load (mW)
     - cells, parked (mW)
     - macros, full load (mW)
     - macros, parked (mW)
   * - top, own cells
     - 9.001
     - 6.694
     - 4.562
     - 4.562
   * - ``spa_cluster``, each
     - 22.25 to 22.44
     - 0.135
     - 9.193
     - 0.516
   * - ``spa_lsu``
     - 11.713
     - 0.140
     - 17.732
     - 0.516
   * - array
     - 109.993
     - 7.372
     - 59.065
     - 7.140

One array takes about 169 mW at full load and 14.5 mW parked, and eight take
about 1.35 W and 116 mW. Parked power is mostly the top's own registers on
the two spine taps, which never stop, and the microcode macros. The
standard-cell ratio is 6.70% against the 15% limit. Sign-off's power check,
averaged over the whole ``workload`` run rather than its steady window, gives
112.3 mW for the array (top run 8).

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
   * - lengths (top run 8)
     - 2,408 (chains 0 to 7) and 2,407 (chains 8 to 10), 26,485 flops

Every stage inverts, because the ASAP7 scan flop has only an inverted
output, so a chain of odd length (chains 8 to 10) returns its input
inverted. The shift simulation passes on the final netlists of top run 7,
cluster run 10 and load-store run 11 (Design for test). From partition run
12 on, the chains are re-ordered inside each partition after the clock tree,
which keeps their lengths.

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

In the sign-off of top run 8 every AXI and register-port path met setup and
hold at SS, TT and FF. The three setup misses at SS were ``scan_in[4]``,
``scan_in[10]`` and ``scan_in[5]`` (worst -20.3 ps), each a long wire from
the north edge into a partition chain, and the 30 hold misses at FF are all
inside the spine. We read the port slack once more in sta, on sign-off's
database and parasitics of that run:

.. list-table::
   :header-rows: 1

   * - ports
     - worst setup slack at SS (ps)
     - worst hold slack at FF (ps)
   * - ``axi_*`` inputs
     - 126.1
     - 58.9
   * - ``axi_*`` outputs
     - 210.3
     - 107.2
   * - ``ctl_*`` inputs, ``rst_n``, ``por_n``
     - 172.1
     - 21.1
   * - ``ctl_*`` outputs
     - 333.5
     - 53.4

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

In flat timing of top run 8 with partition run 10 the crossings keep at
least 50.3 ps of hold at SS but -5.4 ps at FF (a cluster's store lane into
``u_spine_mem``). On its own, load-store run 11 misses its input setup by
48.1 ps on ``mem_st_data`` and its output hold by 5.9 ps on ``mem_ld_data``,
and cluster run 10 misses output hold by 9.8 ps on ``stat_lbusy``.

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

``make handoff`` collects for each level under build/handoff/LEVEL/: GDS,
LEF abstract, Liberty at SS and FF (the partitions also at TT), netlist,
SPEF, the ``func`` and ``shift`` SDC and the pin order. Each corner's
Liberty is written in a session with only that corner loaded. The set in
the build folder was made from top run 7 and partition run 10. It has not
been made from top run 8.

Not signed off
--------------

Every open item stands in signoff/pending with its figure. For integration
the main ones are:

- Neither partition has a sign-off run that passes, so the top's sign-off
  cannot pass either.
- Flat insertion delay at SS and flat skew at both corners (above).
- Hold after routing at every level: top -10.0 ps (run 8), cluster
  -15.4 ps and load-store unit -36.1 ps at FF (runs 12, at the input
  registers), and flat -158.5 ps at FF with partition run 10. The hold ECO
  stage routes its nets but is not yet clean at sign-off.
- Setup into the partition scan chains from the north edge at the top
  (run 8; the flow now adds a scan head register at each scan input).
- The top's static drop, 2.20% and 2.31% against 2.0% on run 8; the new top
  grid reads 1.25% on run 8's database and is not yet routed.
- The load-store unit's utilization, 53.16% in run 12 against 52% within
  one point. The cluster (52.32%) and both hold-buffer shares (4.37% and
  8.91%) pass in run 12, and both partitions' SRAM supply, grid, lvs and
  drop pass.

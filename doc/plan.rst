Stream processor lane array
===========================

The lane array is a four-cluster stream processor in the organization of
Dally et al., "Stream Processors: Programmability with Efficiency" (ACM
Queue, March 2004), sections "Exploiting parallelism and locality" and
figure 2. A microcontroller broadcasts one 128-bit VLIW microinstruction per
cycle to four arithmetic clusters in SIMD. Each cluster owns a slice of the
stream register file (SRF). A load-store unit moves streams between the SRF
and the NoC over a 128-bit AXI4 master. A control processor loads microcode
and launches work through a request/acknowledge register port. Everything
runs on one core clock, ``clk``, at 800 MHz in ASAP7. The chip carries eight
arrays, so area, leakage and idle power count eight times.

The ports, registers, microinstruction and reset behaviour are specified in
the interface note (doc/interface.rst). This note gives the organization,
the budgets and the physical plan.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - cells (plan)
     - SRAM macros
     - placed
   * - ``array`` (top)
     - ``spa_array``
     - 10,000 of its own
     - 2 x ``fakeram_256x128`` (microcode)
     - once
   * - ``cluster``
     - ``spa_cluster``
     - 21,000
     - 4 x ``fakeram_256x64`` (SRF banks)
     - four times, west pair mirrored
   * - ``lsu``
     - ``spa_lsu``
     - 19,000
     - 4 x ``fakeregfile_128x64`` (load and store buffers)
     - once

The modes are ``func`` (1.25 ns) and ``shift`` (scan shift, 10 ns). The
clock is ``clk`` at every level.

Units
-----

Cluster
~~~~~~~

- Two 32-bit ALUs (``spa_alu``) with one execute stage.
- One multiplier (``spa_mul``) doing two rounded 16x16 multiply-accumulates per
  cycle, one on each half, in three pipeline stages.
- A communication unit (``spa_comm``) that sends one word to the
  inter-cluster switch and receives one.
- Seven local register files (``spa_lrf``), one on each unit input, of
  ``LRF_DEPTH`` x 32 bits in flip-flops.
- The intra-cluster switch (``spa_icsw``), from unit results, the received
  word and the input stream heads to the LRF write ports and the output
  streams.
- The SRF slice (``spa_srf``): four banks of 256 x 64, nine stream buffers,
  a 16-word landing FIFO on the load lane and a bank arbiter.

The cluster has no interlocks, because the kernel schedule is static. Every
bank busy every cycle gives 16 bank accesses per cycle for the array.

Load-store unit
~~~~~~~~~~~~~~~

Strided and indexed address generation, the AXI4 master (one ID per
direction, in-order responses, INCR bursts of up to 16 beats within 4 KB),
and a load buffer and a store buffer of 128 entries of 128 bits, each in two
``fakeregfile_128x64`` side by side. One 128-bit entry carries one word for
each cluster, so a unit-stride stream moves one AXI beat per cycle. A
load-buffer entry is allocated when its AR is issued, so RREADY never falls
while the array is out of reset.

Top
~~~

- ``spa_host``: the register port, control and status registers, microcode
  staging, stream descriptors, errors and interrupt.
- ``spa_useq``: 512 microinstructions in two ``fakeram_256x128``, the
  program counter and two zero-overhead loop counters.
- ``spa_xsw``: a 4 x 4 crossbar of 32-bit words.
- Spine pipelines for the microinstruction broadcast and the stream lanes,
  the reset pipeline, the tap clock gates and the H-tree buffers.

Cycle budgets
-------------

Every path has the same register count to every cluster. North and south
clusters differ only in wire length.

.. list-table::
   :header-rows: 1

   * - path
     - stages (each one register)
     - limit
   * - microcode read to cluster input register
     - SRAM read (0), SRAM output register (1), spine fan-out register (2),
       north or south pair register (3), cluster input register (4)
     - all four clusters in the same cycle, at most 5
   * - COMM issue to destination LRF
     - cluster send register (1), switch output register (2), cluster
       receive register (3), LRF write (4)
     - at most 4

The load credit loop counts 15 cycles from a credit being spent to the
cycle in which it can be spent again, stage by stage:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - LSU send decision, the credit is spent
   * - 2
     - load buffer read
   * - 3
     - LSU lane output register
   * - 4 to 6
     - three spine registers
   * - 7
     - cluster input register
   * - 8
     - landing FIFO, the word leaves it towards its stream buffer
   * - 9
     - cluster credit register
   * - 10 to 12
     - three spine registers
   * - 13
     - LSU credit input register
   * - 14
     - credit counter update
   * - 15
     - the next send decision may spend the credit

Sixteen credits against a 15-cycle loop let a unit-stride load run at one
word per cycle per cluster without a gap (design review DR-1).

Sizing
------

The local register file depth ``LRF_DEPTH`` moves the cluster's size most.
It is planned at 8 and accepted from 4 to 12, and is set once, after the
first synthesis, to bring the cluster nearest 21,000 cells. The
microinstruction's 4-bit LRF addresses fit every depth in that range.

The flow's synthesis step (``flow/cluster/config.mk``, before scan and
repair, SRAMs left out) gave these counts on the first full RTL:

.. list-table::
   :header-rows: 1

   * - ``LRF_DEPTH``
     - cells
     - flip-flops
   * - 4
     - 26,915
     - 4,258
   * - 8
     - 29,819
     - 5,154
   * - 12
     - 31,535
     - 6,050

We set ``LRF_DEPTH`` to 4, the depth nearest 21,000. The cluster stays
about 28% above the plan's estimate even there. About 5,200 of the cells are
buffers and inverters from the synthesis speed script, and the nine stream
buffers, the landing FIFO and the lane registers hold about 2,700 of the
flip-flops, which the estimate did not count in full.

RTL freeze
----------

The RTL is frozen at commit ``b0b911e``. The last change before it came from
the first clock tree of the load-store unit: the AXI ready inputs reached
the enables of two queue clock gates without a register and missed setup by
86 ps (design review R3-2). The queue gates now open on what is waiting and
the ready input selects the payload's hold mux. The bench passes every run
on the frozen RTL, and coverage and mutation pass on every level. Later
changes are made in constraints, floorplan and flow only, unless a failing
test calls for one, which is then entered in the design review.

One such change followed: the RTL's own checks in four buffers wait until
their unit has seen reset once, since the top's gate-level simulation starts
from random register values and the stream buffer's underrun check fired
before reset had acted (design review R3-4). The checks are not
synthesized, so the netlists are those of the frozen RTL.

A second change put a head register between each top ``scan_in`` and its
partition chain (``scan_head_q`` in ``spa_array``), which placement had
added before, so that the top's netlist and RTL agree at the partitions'
scan pins (design review R3-5). It adds 11 flops to the top and changes no
function. The bench, coverage and mutation pass on the changed RTL, with
the same survivors at the top.

Release 1.3 is signed off with this RTL, and rtl/ and tb/ stay as they are.
Release 1.4 changes the function in two places, the beat-count registers
``PERF_RBEATS`` and ``PERF_WBEATS`` at the top and a 12-bit count of
unanswered writes in the load-store unit. Each is a patch in eco/ that
``make eco-sources`` applies to a copy of rtl/ and tb/, and each reaches
the layout as an ECO on the signed final database (Release 1.4 change).
Neither came from a design review finding, so the review has no row for
them.

Floorplan
---------

Utilization is 52%, measured on the final routed database as standard cells
(with scan, tree and repair buffers and taps, without fill) plus macros, over
the partition's core. Scan, the tree and repair add 8 to 24% to the
synthesized cell area on this kit, so the first floorplan takes the
synthesized area times 1.2. The outline of each partition is fixed at RTL
freeze from the first full pass. The estimates below use 0.12 um2 a cell and
are replaced by the first synthesis.

.. list-table::
   :header-rows: 1

   * - region
     - size (W x H, um)
     - derivation
   * - cluster
     - 92 x 128 (1 : 1.4)
     - (21,000 x 0.12 x 1.2 + 4 x 702) / 0.52 = 11,220 um2
   * - lsu
     - 149 x 50 (3 : 1)
     - (19,000 x 0.12 x 1.2 + 4 x 281) / 0.52 = 7,420 um2
   * - die
     - 252 x 336 (long side north to south)
     - two cluster columns, the spine and two channels

Partition outlines
~~~~~~~~~~~~~~~~~~

The outlines are set again from routed areas, so that the routed
utilization lands at 52% and each die stays inside the specification's
goal for it (cluster at most 14,600 um2, lsu at most 11,850 um2, array at
most 106,100 um2). The margin between core and die is 1.08 um on each side.

.. list-table::
   :header-rows: 1

   * - partition
     - routed area it starts from (um2)
     - change since
     - core (um)
     - die (um, um2)
   * - cluster
     - 4,134.2 cells + 2,809.0 macros (run 13 tree, trial 10, global route)
     - none: the scan re-order and the run 13 tree are in that area
     - 97.146 x 136.890, 52.2% expected
     - 99.306 x 139.050, 13,809
   * - lsu
     - 4,561.4 cells + 1,123.6 macros (run 13 tree, trial 5, global route)
     - none, as for the cluster
     - 180.144 x 60.480, 52.2% expected
     - 182.304 x 62.640, 11,420

Global routing is the last stage of the flow that adds cells, so its area
stands for the routed one (run 12: 52.32% in the cluster and 53.16% in the
lsu, at global routing and routed alike). The run 13 tree took 209 um2
from the cluster and 309 um2 from the lsu (clock buffers cut to BUFx8,
fewer hold cells), which left both under the band with the run 12 outlines
(50.79% and 50.42%), so both cores shrink.

Each core is sized for about 52.2% of the table's cells and macros, with
the die on whole sites (0.054 um) and rows (0.27 um): 6,943.2 um2 in
13,298.3 um2 is 52.21% for the cluster, and 5,685.0 um2 in 10,895.1 um2 is
52.18% for the lsu. We aimed 0.2 points above 52% because the later tree
trials were expected to remove hold cells, and the check's band of 51 to
53% still leaves about 0.7 points for what the hold ECO on the routed
database adds. The cluster die
keeps its 1 : 1.4 at 1 : 1.4002. The lsu core width stays a multiple of
0.432 um, so that the partition stays centred on an M5 track at the top,
and the core is 2.98 : 1. Run 13's databases at global routing measured
52.05% in the cluster (trial 14) and 52.28% in the lsu (trial 15),
with the utilization check in these cores.

The top's die follows from the outlines by the rules of the top's outline
hook: 276.210 x 368.280 um (101,723 um2 against the goal of 106,100 um2),
with channels of 11.07 um (lower) and 9.99 um (upper) and a spine of
77.598 um. The signed database of release 1.3 (top run 14) has exactly
these figures, read with the top's floorplan check and from its partition
positions (Top-level floorplan, Die).

From south to north the die holds a 6.21 um band for the AXI port buffers,
the LSU centred on the south edge, a channel of at most 12 um, the south
cluster pair, a second such channel and the north cluster pair at the north
edge. The spine runs north to south between the cluster columns and takes
the rest of the width. It holds the register port at the north edge, the
microcode macros and the sequencer, the broadcast fan-out and the switch at
the die centre, and the stream pipelines towards the LSU.

- East clusters are placed R0 with their ports on their west edge. West
  clusters are placed MY, so their ports face the spine too.
- Outline ratios are width to height. The die's 4:3 is its long side to its
  short side, standing north to south (design review DR-10).
- SRAM pins face the logic. No macro pin faces another macro's back across
  less than 10 um. Every row holds a tap cell, the short rows beside and
  between macros too. The cluster's inner bank column stands in the middle
  of the core height so that the channel between the columns opens at both
  ends, and its rows stop 10 um from it. The lsu's four register files stand
  in a row at the east end, centred between north and south, all in R0, each
  with a 10.5 um pin channel on its west side.
- Partitions route M1 to M5. The top routes to M7, carries the H-tree on M6
  and M7 only, and uses M8 and M9 for power.

Clock
-----

One H-tree at the top, on M6 and M7 only, with buffers placed by script. The
root is the ``clk`` pin at the north end of the spine. The trunk runs down
the spine to the centre of the cluster block, and the H ends at the four
cluster clock pins, at the middle of each cluster's spine edge. A branch
continues south to the LSU clock pin at the middle of its north edge.
The H-tree's nets from the ``clk`` pin to the leaf drivers carry the
double-spacing non-default rule that the tree builder gives the spine taps'
nets, which keeps the global route of every H-tree net on M6 and M7. The
leaf drivers and the taps stand on rows clear of the M6 straps, where the
router finds M6 tracks for their short links. Two tree buffers stand about
1.5 um from the spine tap that each drives, and the detailed router joins
each pair below M6. The release 1.4 ECO routes those two nets across M6
(Release 1.4 change), so that the tree lies on M6 and M7 apart from the via
stacks at its pins.

Every partition tap has an ICG (``spa_clock_gate``, test enable on
``scan_en``). Its enable is the top's request, or the partition's busy flag,
or the reset window, which lasts from reset assertion to four cycles after
the top's reset ends. The request rises with the register write that starts
work, and the top sends nothing to a partition until two cycles after its
tap opens (design review DR-4). The spine's registers hang on two spine taps
matched to the partitions' registers, each partition counted at its tap
plus the mean clock latency of its own registers. ``spa_host`` and
the microcode write path are never gated. Their tap cell matches the ICG's
delay without an enable tied to a constant, because OpenSTA passes no edge
through an ICG whose enable is held at 1.

Targets, flat, at both corners: insertion delay at most 595 ps, skew at most
100 ps, the five partition taps within 25 ps of each other, and the two spine
taps within the same 25 ps. The first estimate was about 150 ps of H-tree,
40 ps of tap gate and 250 ps of partition tree, 440 ps in all.

The measured split is different, and the 595 ps are now shared as follows
(slow corner, late arrival at the clock pins):

.. list-table::
   :header-rows: 1

   * - part
     - share (ps)
     - measured (ps)
     - what limits it
   * - H-tree and tap gate, to each partition's ``clk`` pin
     - 270
     - 260 to 277 (top run 8, tap report)
     - the trunk from the north pin to the LSU tap, about 370 um on M6 and M7,
       and about 40 ps of ICG
   * - partition tree, ``clk`` pin to the latest register or macro
     - 300
     - cluster 214 to 341, lsu 241 to 389 (runs 12, routed and extracted,
       SS with the 5% late derate)
     - the tree builder's split of registers and clock gates into two trees,
       balanced by a chain of delay buffers at the register root (four of
       about 25 ps in lsu run 12), and long level-3 wires round the register
       files (lsu run 12's tree step: 272 to 452 ps with placement
       parasitics)
   * - spread between the taps
     - 25
     - 13.3 (flat, top run 8)
     -

So each partition's registers must arrive between about 225 and 300 ps after
its ``clk`` pin at the slow corner, which keeps flat skew under 100 ps.

Flat skew is the latest register of the array against the earliest. What
counts is therefore each partition's register window, its tap's arrival
plus its earliest and latest register latency, and how the five windows
overlap. After partition run 13 the load-store unit's registers arrived
218.6 to 342.6 ps after its ``clk`` pin (SS, late, with the derates), and
on top run 12 its latest register set flat skew at 136.6 ps against a
cluster input register. Two clock ECO rounds on the routed databases
close it (Routed-database ECO below), and top run 13 reads 93.6 ps at SS
and 79.4 ps at FF:

- In the load-store unit, cells on the latest registers' clock paths go to
  faster threshold twins until no register arrives after 300 ps at SS with
  the derates (``CLOCK_ECO_LATEST_lsu``). The 300 ps are the cluster's
  earliest register flat (442.7 ps) plus 100 ps, less the 236.7 ps by which
  the unit's latest register arrives later flat than alone, less 6 ps kept
  for the hold ECO and the rebuilt top. Setup stops the round at 311.0 ps
  on the W channel's skid registers.
- At the top, the partition taps' gate and buffer take threshold twins that
  line the windows up, the top's own registers counted with them. On top
  run 13 the unit's tap gate went to LVT and one cluster's tap buffer to
  RVT, so the unit's tap now arrives about 17 ps before the clusters' at
  SS, within the 25 ps between taps.

SRAM clock pins hang on the register tree of their level, not on a separate
macro tree.

Timing budgets and hold
-----------------------

Setup uncertainty is 40 ps and hold uncertainty 8 ps. Derates are 5%, early
and late, on cells and nets. Top port budgets count from the mean clock
arrival at the port registers: 560 ps for AXI, 680 ps for the register port
and the resets, and 3.0 ns for scan in ``shift``.

Inter-partition paths always pass through a spine register, so each
crossing has one partition port and one spine register. Setup is easy (about
300 ps of 1,210). Hold is not, because the partition and spine clocks split at
the H-tree centre. With about 450 ps of uncommon clock path on each side, 5%
OCV costs about 45 ps, plus 8 ps of hold uncertainty, up to 25 ps between
taps and about 10 ps of library hold time at the capturing flop: 88 ps.

- A partition output must hold at least 90 ps after the mean clock (output
  ``-min -0.090``), which covers the whole 88 ps at the spine register that
  captures it.
- A partition input must tolerate data changing 50 ps before the mean clock
  (input ``-min -0.050``). The spine register that launches it adds its own
  clock-to-output delay of at least 40 ps, so the crossing has 90 ps.
- A partition gets 450 ps of the cycle at each spine port (input and output
  ``-max 0.8``), and the spine's register and wires keep 760 ps, of which
  they need about 300. The 250 ps on each side that we began with could not
  hold the hold delay: at the fast corner an input register at the mean
  clock needs about 85 ps of data path (50 ps budget, 8 ps uncertainty,
  about 18 ps of derate between the reference and the register, library
  hold), which costs about 160 ps at the slow corner, where the 250 ps side
  left about 160 (design review R3-3).
- The load-store unit's AXI ports face the NoC through the top's port
  buffers alone. The router takes 560 ps of the cycle, and the port buffers
  and the short wires to the south edge are given up to 140 ps, so these
  ports get ``-max 0.7`` (550 ps inside the unit). With 250 ps, the ready
  inputs' fanout to the 144 bits of the W head register missed setup after
  the clock tree (design review R3-2).

The top therefore needs no hold buffers on these paths, and flat timing
checks the sum. Hold repair uses the HB delay cells, which the platform's
don't-use pattern bars. One HB cell replaces about five buffers, and each
SRAM input needs about 55 ps of hold.

Hold margin taken by routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step repairs hold on placement parasitics, and routing takes part
of that margin away again. We measured the loss at the fast corner for every
endpoint that misses hold on a routed database: its slack there, with the
extracted parasitics, against its slack on the same run's tree database read
as the tree step reads it (placement parasitics, clock wire of M3 in a
partition and M6 at the top). Both sides read the routed database's SDC, so
port delays refer to the same clock pin (``make LEVEL-hold-margin``, from
``flow/eco.mk``).

.. list-table::
   :header-rows: 1

   * - run
     - endpoints missing hold after routing
     - loss, worst
     - loss, 90th percentile
     - loss, median
     - clock arrival the larger part
     - data the larger part
   * - load-store unit, run 11
     - 211
     - 98.8 ps
     - 80.5 ps
     - 46.6 ps
     - 169
     - 42
   * - top, run 8
     - 30
     - 30.1 ps
     - 20.7 ps
     - 15.5 ps
     - 30
     - 0

Clock arrival is the later capture clock less the later launch clock. In
the load-store unit it is 36.2 ps of the mean loss of 46.2 ps, and faster
data 7.5 ps. The loss is not spread evenly. Of the 211 endpoints, 102 are
registers of lane 0's store buffer, and so are 47 of the 52 that lose more
than 60 ps. At the worst of them (entry 1 of that buffer) the last leaf net
was estimated at 14.6 fF and 4.6 ps at the tree, and routed it carries
31.8 fF with 60.6 ps of wire delay and 183 ps of slew at the clock pin. A
hold margin for all endpoints at the tree would therefore pay at every
register for a few leaves. Note also that 24 of the 211 endpoints (lane
input registers ``store_word``) already missed hold after the tree, by up
to 13.5 ps.

Routed-database ECO
~~~~~~~~~~~~~~~~~~~

The last stage of ``make LEVEL-final`` at every level (``flow/eco.mk``,
``flow/scripts/hold_eco.tcl``) repairs the routed database against
sign-off's own modes and extraction: slew and capacitance first, on the
nets over a limit only, then hold with 10 ps of margin at FF. Three rules
come from the runs that needed them (runs/cluster/route.rst and
runs/lsu/route.rst, Run 13, ECO):

- The hold repair keeps 20 ps of setup at SS on every path it delays. New
  nets are timed on placement parasitics until they are routed, and with
  no margin cluster run 13 lost 59 ps of setup at SS once routed.
- An endpoint hold step puts an HB1xp67 in front of each output port under
  the margin (before the repair, which leaves output ports alone) and in
  front of each endpoint that the repair leaves under it (after the repair,
  which stalled on paths from input ports), while the endpoint keeps the
  setup margin plus three times the missing hold at SS.
- The incremental global route of the changed nets may end congested;
  detailed routing and the stage's check on the whole design decide.

The stage stops if setup at SS gets worse in either mode or more endpoints
miss it. On run 13 it took hold at FF from -23.1 to +5.9 ps in the cluster
and from -11.4 to +4.8 ps in the load-store unit, with 0 router markers.

In the load-store unit and at the top a clock round comes first
(``flow/scripts/clock_eco.tcl``, the variant ``clockeco``), and the hold
repair starts from its result. Its threshold swaps keep every wire, since
a cell's twins differ only in their implant layers, so the routed
parasitics stay exact. In the unit it swaps the cells on the latest
register's clock path, one per round, while a swap brings that register
earlier, lowers neither the unit's earliest register nor setup at SS
below the lower of its value before and the 20 ps margin, and keeps SLVT
under 24% of the cells. At the top it swaps the partition taps' ICG and
tap buffer while the spread of the partitions' register windows falls at
the worse corner and the taps stay within 20 ps of each other, with each
partition's earliest and latest register latency taken from beside its
views. It then matches the spine taps to the partitions'
registers again, now on the routed parasitics, and routes its cells. The tree step matches them on
placement parasitics with the clock wires on M6, which on top run 12 read
the spine tap 3.1 ps from the partitions where flat timing read 29.7 ps at
SS. The round puts BUFx4 cells in front of the tap's last delay cell while
one more stage, taken as the delay of the buffer that drives that cell, is
predicted to bring the worse corner nearer. A cell is never put in and
taken out again, since the incremental global route would then leave the
feed net, which has the tree's non-default rule, without its wires. Both
nets that change are stubs between
neighbouring cells, so the tree's root net keeps its wires. The partitions'
side is each partition's ``clk`` pin plus the mean clock latency of its
registers, which the views carry beside the Liberty files
(``NAME_slow.latency`` and ``NAME_fast.latency``), weighted by register
count as flat timing weighs them.

Vt mix: LVT first (flops and clock buffers), then RVT and SLVT. The clock
gates come from synthesis as RVT, and the clock ECO takes late ones to LVT or
SLVT. SLVT stays under 25% of cells.

Power
-----

- Partitions: M1 and M2 rails, M3 and M5 straps, supply pins on M5, straps
  across every SRAM. Static IR drop at most 1.0% inside a partition.
- Top: M1 and M2 rails in the spine and channels, M5 to M7 straps with M6
  at twice the density over the partitions, and an M8 and M9 mesh with a
  strap of each rail every 10 um. At most 2.0% from the bumps to the
  partition pins, so the two levels add to 3.0%. The grid is derived in the
  top-level floorplan (Static drop).
- Bumps are 16 um square. Each rail's bumps lie on a 50 um square lattice,
  and the VSS lattice is offset 25 um from VDD. The IR sources are the M9
  strap points under each bump.
- SRAM power for IR is 1.5 mW for each 256-word macro and 1.2 mW for each
  1R1W macro. The top's analysis loads each hardened partition with the power
  of its own full-load run (cells and SRAMs). A floor of 96 mW on the
  analysed macro power fails a run that leaves any partition without it.
- Idle power is cut by the tap gates, SRAM chip enables held low and the
  fine-grain gates. Standard-cell power at idle must stay under 15% of full
  load at TT. Unread kernel input is discarded at kernel end, so a parked
  array has every partition tap closed.

Both idle figures are measured by ``make idle-power`` at TT, on the final
database of every level with its SPEF, from RTL traces of the testbench:

- Full load is the standard-cell power over the steady-state window of the
  ``workload`` run (150 cycles), with that window's activity.
- The first idle figure comes from the same run. A wait of 400 cycles is
  added before the run's end, and the idle window is 300 cycles of it,
  starting 50 cycles after the last store has finished. No kernel or stream
  is active then and every partition tap is closed, as when the array parks
  between frames.
- The second idle figure is taken the same way after the ``kernel_tail``
  run, whose kernel leaves seven words of its input stream unread in every
  cluster (design review R2-5). It shows that the unread rows are discarded
  and the taps close.
- Each idle figure must be at most 15% of full load. The check also fails if
  any partition tap toggles in either idle window.

The trace annotates the register outputs (matched by their RTL names), the
clock network down to every clock gate, and the ports. On the databases of
partition run 12 and top run 8 that is 12.6% of the pins, counting each
cluster copy (11,176 of 107,794 in the cluster, 18,053 of 99,332 in the
load-store unit, 10,230 of 50,849 at the top). The power engine propagates
activity to every other pin, so the combinational share rests on the
registers' toggle rates. The sign-off command's power check annotates every
pin from a gate-level run (100% of 50,326 pins on top run 8, against its
floor of 95%), but it averages over the whole workload run and gives no idle
figure. The SRAM models have a typical view only, so every macro power
figure is an estimate. The idle ratio counts standard cells only.

Scan
----

Full scan with ASAP7 scan flops, swapped in by script because the flow's scan
replace fails on this kit. Each cluster has two chains (``scan_in[1:0]``,
``scan_out[1:0]``) and the load-store unit three (``scan_in[2:0]``,
``scan_out[2:0]``), declared in their RTL with outputs tied low. The top has
eleven chains, each through exactly one partition chain, with the top's own
flops spread over them so that lengths match within 10% (design review DR-9
and R3-1).

The chain counts follow the flop counts of the first full RTL. The clusters
have 4,258 flops each and the load-store unit 6,229, mostly in its lane
buffers. With two load-store chains of at least 3,115 flops, the eight
cluster chains (2,129 each) can take only the top's 3,224 flops between them
and reach 2,532, 23.6% apart. Three load-store chains of about 2,076 and
eleven top chains bring every chain to about 2,400.
Clock gates pass the clock in shift through their test enable.

Verification and sign-off
-------------------------

The specification (this note and the interface note) and a Python reference
model come first. The top-level testbench is written from the specification
by a different author than the RTL's and loads microcode through the register
port. The workload run streams a unit-stride load, runs a kernel that keeps
every unit busy, and streams a unit-stride store, overlapped, and prints
``mac_per_cycle``, ``alu_per_cycle``, ``bank_per_cycle`` and
``beat_per_cycle`` over its steady-state window (limits 8, 8, 16 and 1.0).

Sign-off is the installed ``signoff`` command, configured in signoff/ for
each level. The partitions are tested where they stand, by the top bench.

Load-store unit clock tree and routing
======================================

These runs take the load-store unit from the RTL with the queue change of
design review R3-2 through the clock tree, routing, fill and GDS. Every run
used ``make lsu-final`` with six threads and started from synthesis unless
the table says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - 6
     - queue gates open on what is waiting (RTL)
     - stopped during placement for the scan constraint change
   * - 7
     - scan ports free in the flow
     - stopped in global routing, setup missed at the W head
   * - 8
     - AXI ports 550 ps inside
     - stopped in global routing, hold repair stalled
   * - 9
     - spine ports 450 ps inside (design review R3-3)
     - stopped in global routing, hold repair stalled
   * - 10
     - from run 9's tree, own repair after global routing, setup only
     - see below
   * - 11
     - register files grouped at the east end, SRAM supply from the core
       straps, clock tree for M3 wire with smaller leaf clusters, detailed
       routing bounded at 20 passes
     - see below

Run 7: the W head register
--------------------------

With the queue's gates fed from what is waiting, ``axi_wready`` selects the
hold mux of each of the 144 payload bits. After the tree, setup repair ended
at -23.2 ps on ``u_wr/u_w/data[16]`` and hold repair then took it to
-36.3 ps. The AXI ports had 250 ps inside the unit, as a spine port has,
although the top's own AXI budget leaves 690 ps of the cycle. They now get
550 ps (doc/plan.rst, Timing budgets and hold).

Run 8: hold against setup at the spine ports
--------------------------------------------

Setup was clean after the tree, and hold repair stopped at -73.4 ps on
``u_lanes/index_word[106]`` (from ``mem_ix_data``), with 11.0% more area.
An input register at the mean clock needs about 85 ps of data path at FF
to meet the 50 ps input budget with derates, which costs about 160 ps at SS,
where a 250 ps side left about 160. Spine ports now give the partition 450
ps (design review R3-3).

Run 9: scan links and hold buffers
----------------------------------

Hold repair after the tree reached -5.1 ps (10 ps margin) but added 12.1%
of area. From iteration 2,400 to 5,200 the total slack stayed at -619 ps
while the area grew from 6.3% to 11.2%:

.. code-block:: text

   2390 |  5 |  509 | 0 |  +6.3% | -23.699 | -619.139 | u_lanes/g_lane[0].u_store/g_entry[3].value[8]$_DFF_P_/SI
   5190 |  5 | 3156 | 0 | +11.2% | -23.699 | -619.139 | u_lanes/g_lane[0].u_store/g_entry[3].value[8]$_DFF_P_/SI

Of the 5,534 cells named as hold buffers, 3,984 end on a scan flop's SI
pin. The chains are stitched by location before the tree, so neighbours in
a chain often hang on different leaves, and every such link needs delay.
Hold buffers took 13.4% of the standard-cell area. Setup then read -36.8 ps
on ``mem_st_data`` inputs, through three HB4xp67 cells of 108 to 129 ps
each at SS. After global routing the flow's repair removed 105 buffers to
mend setup, and its hold repair stalled at -77.9 ps on a scan input for over
25 minutes. We stopped the run.

Run 10
------

Run 10 starts from run 9's clock tree. Global routing ended without
overflow after extra iterations, and the hook's setup repair resized 120
cells (all by threshold voltage) and removed none:

.. code-block:: text

   final |       0 |     120 |        0 |      0 |     1 |    +0.0% |    0.208 |   -17680.1 |        0.0 |      0 | u_lanes/index_word\[104\]$_DFF_P_/D
   worst slack max 0.21
   worst slack min -203.20

The worst hold path ends at ``u_lanes/g_lane[2].u_index/g_entry[7].value[13]``
behind the entry's clock gate. With global-route parasitics the gate's leaf
buffer took 112 ps and the last clock net 87 ps at FF, so the register is
clocked about 250 ps after the launching index register. The placement estimate had not shown it: read on the same global-route
database with placement parasitics, the two registers' clocks arrive
within 12 ps of each other at SS (319.1 and 307.5 ps, clock wires as M5)
and the path holds by +33.2 ps; with the global-route parasitics the
capture clock arrives at 579.2 ps against 339.8 ps. The tree builder
balanced the gated branch on its own wire estimate, and the routed clock
nets below the gate (guides on M2 and M3 for most of their length) are far
slower than that estimate.

The first attempt at detailed routing stopped with the previous pass.
Detailed routing was run again from the same database (6 threads) and took
4 h 3 min, ending clean:

.. code-block:: text

   violations after each pass: 12094 1931 1482 121 35 8 1 1 0

Final stage (the SLVT swap chosen in a session of its own, see the
cluster's record):

.. code-block:: text

   vt_swap: 6868 of 30276 cells SLVT (22.7%), setup WNS 15.6 ps
   vt_swap: 0 swapped to LVT, 0 undone, 6868 of 30276 cells SLVT (22.7%), setup WNS 15.6 ps
   finish report_worst_slack
   worst slack max -11.81
                                  -156.38   slack (VIOLATED)

Own checks on ``6_final.odb``:

.. code-block:: text

   FAIL hold_share lsu: 13.38% (limit under 10.0%), 657.3 of 4912.1 um2, 6442 holdN cells
   PASS slvt_share lsu: 22.47% (limit at most 25.0%)
   FAIL utilization lsu: 61.63% (target 52.0% within 1.0 points), cells 4968.0 um2 and macros 1123.6 um2 in a core of 174.312 x 56.700 um
   scan_shift: spa_lsu, 3 chains, 6229 flops, balance ok 0.4%
   scan_shift: PASS

The hold miss of the gated entries stays in this database: the hold ECO on
routed databases does not work yet (runs/array/route.rst, Hold ECO trial).
The fix belongs to the tree: a clock wire estimate that matches the layers
the clock nets are routed on, or the clock nets held to M4 and M5, so that
the tree builder balances the gated branches against what routing gives.


Run 11
------

Run 10's clock nets were the cause of its hold miss, and their layout was
the cause of that. Its routed clock nets were on average 1.4 to 2.6 times
their half-perimeter, as signal nets of the same pin count are, but the
nets of the gated index entries in lane 2 ran at 4.5 to 5.2 times: the
leaf buffer that clocks four entry gates had 110 um of wire for a
half-perimeter of 21 um, and entry 7's leaf 175 um for 39 um. The four
register files stood one in each quarter of the width, flush with the north
edge. Over a register file M1 to M4 are blocked and M5 runs north to south,
so no layer crosses one from east to west, and nets between the pockets
went round under the macros. Run 11 changes:

- Floorplan. The register files stand together at the east end, centred
  between the north and south edges, as two back-to-back pairs (R0 and MY):
  the first faces the open core to the west, the middle two face a shared
  12 um pin channel, and the last faces an 8 um channel along the east edge
  (``flow/lsu/macros.tcl``). The core west of them is one block about
  120 um wide.
- SRAM supply from the core's M5 straps, the clock tree for M3 wire with
  leaf clusters of 12 sinks within 20 um, and detailed routing bounded at
  20 passes, as in the cluster's run 11.

The tree step, with the hook's repair:

.. code-block:: text

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -sink_clustering_size 12 -sink_clustering_max_diameter 20
   [INFO RSZ-0046] Found 6112 endpoints with hold violations.
       final |      26 |     103 |            0 |   +13.4% | -13.319 | -189.480 | u_lanes/store_word[40]$_DFF_P_/SI
    216.53 setup skew
   worst slack max -55.28
   worst slack min -13.49

Hold repair after the tree again took 13.4% more area, most of it on scan
links between neighbours on different clock leaves. A re-order of the
chains by clock leaf after the tree, tried on a copy of this placement,
cut the hold cells from 5,961 to 2,185 (12.2% to 4.8% of cell area) and
left the shift simulation passing (doc/dft.rst, Scan links after the tree).
It is in the flow from the next run; run 11 does not have it.

After global routing (overflow 0) the hook's setup repair ended at
-20.2 ps, and hold read -112.4 ps at FF with global-route parasitics.

Detailed routing (six threads, on a machine shared with the top's run and
sign-off) took 4 h 6 min and stopped at its pass limit with 2 markers:

.. code-block:: text

   violations after each pass: 12848 1917 1407 124 43 35 35 2 2 2 2 2 2 2 2 2 2 2

Final stage. The flow's drop analysis runs again now that the register
files' supply is joined to the grid:

.. code-block:: text

   vt_swap: 0 swapped to LVT, 0 undone, 6799 of 30972 cells SLVT (22.0%), setup WNS 34.5 ps
   Percentage drop  : 0.40 %      (VDD)
   Percentage drop  : 0.32 %      (VSS)
   worst slack max -44.35

Own checks on ``6_final.odb``:

.. code-block:: text

   FAIL hold_share lsu: 14.54% (limit under 10.0%), 725.8 of 4992.5 um2, 7140 holdN cells
   PASS slvt_share lsu: 21.75% (limit at most 25.0%)
   FAIL utilization lsu: 62.32% (target 52.0% within 1.0 points), cells 5035.7 um2 and macros 1123.6 um2 in a core of 174.312 x 56.700 um
   scan_shift: spa_lsu, 3 chains, 6229 flops, balance ok 0.5%
   scan_shift: PASS

.. image:: routed.png

Sign-off (``signoff run signoff/lsu.toml -j 8 --record``):

.. code-block:: text

   PASS  grid, macros, ir   drop 0.38% on VDD and 0.29% on VSS (run 10: both supplies open)
   OPEN  slack        hold/func/FF: -0.068207 ns, u_lanes/store_word[28]$_DFF_P_/QN to u_lanes/g_lane[0].u_store/g_entry[1].value[28]$_DFF_P_/D; 156 of 12943 endpoints miss
   OPEN  slack        setup/func/SS: -0.048052 ns, mem_st_data[15] to u_lanes/store_word[15]$_DFF_P_/D; 11 of 12943 endpoints miss
   OPEN  clocks       slew/func/TT: 193.15 ps (at most 60), u_lanes/g_lane[0].u_store/g_entry[1].value[27]$_DFF_P_/CLK; 112 of 6229 pins over
   OPEN  clocks       port_skew/func/SS/clk: 0.069454 ns (at most 0.0625); 23 of 1085 port registers over
   OPEN  electrical   slew/func/SS: 39 pins over; worst u_lanes/g_lane[2].u_index/_2131_/B 0.3524 ns (at most 0.32)
   FAIL  routing      rules/Short/M4: 2: VDD and u_rd/buffer_data[58] at 138.081 32.796 um, inst:u_rd/u_buffer_low/u_ram and u_rd/buffer_data[58]
   OPEN  lvs          shorts: 1 shorts: VDD to u_rd/buffer_data[58] on M4 at 138.060 32.796 um

The supply fault is gone, and hold at FF went from -159.4 ps on 1,196
endpoints to -68.2 ps on 156. The worst hold paths now run from the
store-word input registers into the store entries, the same kind of
gated branch that is clocked late once routed. Clock-pin slew is lower
(193 ps on 112 pins against 257 ps on 189) but the 12-sink, 20 um leaf
clusters did not bring it to 60 ps. The one short sits at a pin of the
mirrored register file ``u_rd/u_buffer_low``, whose pins face east; the
router kept it from its 8th pass to its limit. Run 10's register files,
all unmirrored, routed clean, so the mirrored pair is the first suspect.


Hold ECO
--------

Run 11 misses hold once routed: -68.2 ps at FF on 156 endpoints, -49.7 ps
at TT and -25.4 ps at SS (sign-off). Most of the loss is the later clock
arrival on routed leaf nets (doc/plan.rst, Hold margin taken by routing).
The hold ECO repairs it on the routed database and routes only what it
changed (``make lsu-hold-eco``, ``flow/eco.mk``), at three threads, pinned.
It is the last stage of ``make LEVEL-final`` at all three levels. Since
run 12 it repairs slew and capacitance ahead of hold, and both repairs are
timed in sign-off's own modes (ECO against sign-off's constraints, below).
The list gives the stage as it was first built:

- The repair session (``hold_eco.tcl``) reads the filled database of the
  variant base with parasitics from a child extraction, locks every placed
  cell, runs ``repair_timing -hold`` with the flow's 10 ps margin and a setup
  margin of 0, legalizes only the new cells and takes the wires off every
  net that they touch. Nets that the repair leaves without wires but with
  their pins get their wires back from a DEF written before the repair.
  Such nets with a non-default rule are routed again, and the session
  stops when they exceed a tenth of the touched ones. Incremental
  global routing gives the touched nets guides, and the result is kept as
  ``6_hold_eco_grt.odb``.
  When the global router stops the repair with GRT-0183 (Hold ECO on run
  12, below), the net of the last new buffer is written to
  ``hold_eco_skip_nets.txt`` and the session starts again with that net
  held dont_touch, up to six tries.
- The routing session (``hold_eco_route.tcl``) writes the design as DEF and
  routes in a scratch session read from it (``hold_eco_scratch.tcl``). There
  every other signal net is a special net whose wires are fixed shapes, so
  the router neither rips them up nor looks for access to their pins. Cells
  and shapes more than 2 um from the guides are removed and the routing
  layers blocked there. The first round ends before the router's
  stubborn-tile pass. The routed nets' wires are read back from the
  scratch DEF into the database (``hold_eco_splice.tcl``), since
  ``read_def -incremental`` leaves net wiring out.
- After each round a child session runs the router's checker on the
  spliced database, where every net is regular again, over the round's
  guides and 3 um round them (``hold_eco_check.tcl``), because the scratch
  router does not apply corner spacing against special wiring (cluster
  route record, Hold ECO on run 12). The nets of the round that a marker of
  this check names are routed again in the next round, and its held nets
  are shown to the scratch router from then on by a copy of their shapes
  on M2 and up as obstructions, which it checks corner spacing against. A
  marker of the scratch router itself sends every net that it names, held
  ones too, into the next round. The rounds end when the check finds
  nothing on the round's nets, and the stage fails when six rounds leave
  any. Fill and a child extraction follow.
- The flow's final report and GDS run on the variant holdeco, and
  ``make lsu-hold-eco-final`` copies its ``6_final`` files (odb, def, v,
  spef, sdc, gds, with the merged GDS) over those of the base variant,
  which sign-off, the hand-off and the top read, keeping their times.
  ``base/6_1_fill.odb`` stays the source of the ECO. For the levels in
  ``HOLD_ECO_LEVELS`` (cluster, lsu and array), ``make LEVEL-final`` runs the flow to
  its final stage and then this target, and ``make LEVEL-abstract`` does
  the same before the flow's abstract.

A dry run (``make -n cluster-final``, then ``make -n
cluster-hold-eco-final``, with the flow's long arguments cut) shows the
order:

.. code-block:: text

   make -f $(FLOW_HOME)/Makefile ... synth floorplan place cts route finish
   make --no-print-directory cluster-hold-eco-final
   rm -f build/cluster/results/asap7/cluster/holdeco/hold_eco_skip_nets.txt
   for try in 1 2 3 4 5 6; do ... NUM_CORES=3 FLOW_VARIANT=holdeco WORK_HOME=build/cluster -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco.tcl && exit 0; ... done; exit 1
   make -f $(FLOW_HOME)/Makefile ... NUM_CORES=3 FLOW_VARIANT=holdeco WORK_HOME=build/cluster -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco_route.tcl
   make -f $(FLOW_HOME)/Makefile ... NUM_CORES=3 FLOW_VARIANT=holdeco WORK_HOME=build/cluster do-6_report do-gds
   for view in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_1_merged.gds 6_final.gds; do cp -p ...holdeco/$view ...base/$view || exit 1; done

``make -n lsu-final`` and ``make -n array-final`` now end with
``lsu-hold-eco-final`` and ``array-hold-eco-final`` in the same way
(ECO against sign-off's constraints, below).

The splice was checked on run 11 itself: the wires of its 31,250 nets
without a non-default rule were taken off and read back from its DEF, and
every net came back with the same opcode count and the same segments and
vias. A DEF with an unknown via, a missing net or a point without
coordinates stops it.

Test on run 11
~~~~~~~~~~~~~~

We ran the stage on a copy of run 11's filled database in ``build/eco-lsu``
(``make lsu-hold-eco HOLD_ECO_HOME=build/eco-lsu``, two threads), on a
machine shared with two partition routes of about 12 GB each. The repair
session took 3 minutes:

.. code-block:: text

   hold_eco_extract: fast hold worst slack -68.3 ps
   hold_eco_extract: 211 endpoints miss hold
   [INFO RSZ-0046] Found 562 endpoints with hold violations.
       final |       0 |      67 |            0 |    +0.6% | -31.995 | -761.530 | u_lanes/store_word[11]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   hold_eco: 365 cells added, 0 resized
   hold_eco: 365 cells changed, 729 nets to route again, 0 wires removed

The extracted slack before the repair equals sign-off's on run 11 at FF
(-68.3 against -68.2 ps) and at SS (-25.4 ps). All 365 new cells are
HB4xp67. The resizer stopped at -32.0 ps on the lane input register
``store_word[11]``, fed from ``mem_st_data[11]`` through three HB4xp67
cells already. Its capture clock arrives 95 ps after the mean clock at FF
but only 27 ps after it at SS, so the delay that hold needs at FF (about
42 ps with the margin) costs about 90 ps at SS, where setup has 68.6 ps.
Buffers cannot close such an endpoint. Its clock arrival has to come down.

Routing tries:

.. list-table::
   :header-rows: 1

   * - try
     - set-up
     - outcome
   * - 1
     - every other net held, one round, 20 passes
     - pin access 8 min, passes 0 to 4 in 29 min (violations 649, 103, 56,
       19, 19, peak 8.0 GB); the stubborn-tile pass then grew to 15 GB,
       and we stopped it for memory
   * - 2, 3
     - window of 2 um round the guides (53% of the die), rounds
     - stopped by the memory guard (under 6 GB available on the machine)
       during pin access, while other jobs held the memory
   * - 4
     - as 2, first round bounded at 5 passes
     - pin access 7 min, passes 0 to 4 in 35 min with the same counts as
       try 1 (peak 7.0 GB), so the window changed nothing that the router
       saw; the bound of 5 still let the stubborn-tile pass start, and the
       memory guard stopped it at 10.6 GB
   * - 5
     - first round bounded at 4 passes
     - see below

The router's pin access and its first two passes visit the whole die
whatever the window, and together they take about 35 minutes at two
threads here.

Try 5 bounded the first round at 4 passes. It took 38 minutes (pin access
7 min, passes 0 to 4 in 29 min, peak 7.0 GB) and left 19 markers, the same
as try 1 after its fifth pass. Its scratch session then stopped on a line of
its own script, which had been edited while it ran, after it had written
the routed DEF and the markers. The second round was therefore started from
them (``HOLD_ECO_FIRST_ROUND=2``). The markers named 27 nets, among them the
clock leaf net ``clknet_2_2__leaf_u_lanes/g_lane[3].u_store/g_entry[7].entry_clk``.
Its window covered 18% of the die (peak 2.8 GB). Its passes left 156, 31,
8 and 8 markers in about 12 minutes. It was in the stubborn-tile passes,
with a third round still allowed, when its session was ended, and it was
not run again. The routed result, its extracted slack at SS, TT
and FF, the hold-buffer share and sign-off on it are therefore still open.

The repair alone cannot meet the targets either:

- The resizer left -32.0 ps at the ``store_word`` inputs (above), so hold
  at FF stays negative after the ECO whatever routing gives.
- 365 more HB4xp67 cells raise the hold-buffer share. Run 11 stands at
  14.54% (``scripts/check_hold_buffers.tcl`` on ``6_final.odb``); the ECO
  adds 37.3 um2 of them, which by the same count gives about 15.2%.
- Only the touched nets and the nets that markers name are routed again,
  so run 11's own short at ``u_rd/u_buffer_low`` stays as it is.
- The ECO's checks and figures cover the func SDC with scan enable free,
  as the flow reads it. Shift mode was not timed here.


Run 12
------

Run 12 carries the re-order of the scan chains by clock leaf and the
changes of the cluster's run 12 (port registers at their pins, placement
density from the design's own, leaf split at 16 um, clock gates at their
registers' centre), with three of its own (commit f1f69f0):

- Outline from run 11's routed area at 52%, less the re-order's saving
  measured at the tree (doc/plan.rst, Partition outlines): core 183.168 x
  61.560 um, die 185.328 x 63.720 um (11,809 um2 against the 11,850 um2
  goal; run 11: 176.472 x 58.860 um).
- Register files all in R0, in a row at the east end, each with a 10.5 um
  pin channel on its west side. Run 11's mirrored pair left a short at a
  pin of the mirrored file.
- Placement density 0.488 (the design's 0.42 plus a tenth of the rest).

Placement moved 835 port registers to their pins (the farthest 41.6 um
away before, ``u_wr/active`` for ``stat_st_busy``). The tree step:

.. code-block:: text

   leaf_split: 332 leaves, 195 over 16.0 um split with 275 buffer copies; widest leaf before 43.1 um
   scan_restitch: 6229 flops on 3 chains, 0 link buffers removed
   [INFO RSZ-0046] Found 2291 endpoints with hold violations.
       final |     136 |       0 |            0 |    +7.7% | -49.488 | -2929.182 | u_lanes/store_word[42]$_DFF_P_/SI
   worst slack max -38.65
   worst slack min -49.94

The port registers that the hold repair could not reach are the lane input
registers ``store_word``, which are clocked latest: at SS with placement
parasitics they arrive at up to 435 ps, against a median of 339 ps over
all registers. The parent net above their leaf (``clkbuf_3_7_0_clk_regs``,
17 loads with the leaf copies, 61.6 fF) reached them through 100 ps of wire.
Trials of the tree step on the same placement, without the leaf split and
with leaf clusters of 8 sinks within 12 um, ended their hold repair between
-16.7 and -108.0 ps on the same registers, so the result moves a lot with
small changes and no setting was kept from them.

After global routing (overflow 0, 25.8% of the resources) and the hook's
repair, setup read +0.05 ps and hold -38.3 ps with global-route parasitics
(run 11: -20.2 and -112.4 ps). Detailed routing (seven threads, beside the
cluster's) took 3 h 9 min, 12.7 GB at its peak, and ended clean after its
8th pass:

.. code-block:: text

   violations after each pass: 10449 1601 1015 26 13 9 9 0

Final stage and own checks on ``6_final.odb``:

.. code-block:: text

   vt_swap: 270 swapped to LVT, 0 undone, 6522 of 28359 cells SLVT (23.0%), setup WNS 8.0 ps
   Percentage drop  : 0.43 %      (VDD)
   Percentage drop  : 0.38 %      (VSS)
   PASS hold_share lsu: 8.91% (limit under 10.0%), 429.0 of 4815.3 um2, 4236 holdN cells
   PASS slvt_share lsu: 22.77% (limit at most 25.0%)
   FAIL utilization lsu: 53.16% (target 52.0% within 1.0 points), cells 4870.6 um2 and macros 1123.6 um2 in a core of 183.168 x 61.560 um
   scan_shift: spa_lsu, 3 chains, 6229 flops, balance ok 1.1%
   scan_shift: PASS

.. image:: routed.png

Sign-off (``signoff run signoff/lsu.toml -j 6 --record``):

.. code-block:: text

   PASS  routing, lvs   (failed only on run 11's stale pending rows, which are now removed)
   PASS  grid, macros, ir (drop/VDD 0.35086 %, drop/VSS 0.28557 %), drc, equiv, rtl, gatesim, bench, coverage, power (27.03 mW at TT)
   PASS  clocks       port_skew/func/SS/clk: 0.054645 ns (at most 0.0625), u_lanes/store_word[49]$_DFF_P_/CLK at 0.3446, mean 0.2899
   OPEN  clocks       slew/func/TT: 60.953 ps (at most 60), u_lanes/g_lane[0].u_store/g_entry[0].value[5]$_DFF_P_/CLK; 2 of 6229 pins over
   OPEN  slack        hold/func/FF: -0.036141 ns, mem_st_data[26] to u_lanes/store_word[26]$_DFF_P_/D; 175 of 12943 endpoints miss
   OPEN  slack        hold/func/TT: -0.003275 ns, mem_st_data[26] to u_lanes/store_word[26]$_DFF_P_/D; 2 of 12943 endpoints miss
   OPEN  slack        output_hold/func/FF: -0.001326 ns, u_lanes/store_credit[3]$_SDFF_PP0_/QN to mem_st_credit[3]
   OPEN  slack        setup/func/SS: -0.023695 ns, scan_in[1] to u_lanes/g_lane[0].u_store/g_entry[10].value[20]$_DFF_P_/SI; 1 of 12943 endpoints miss
   OPEN  electrical   slew/func/SS: 16 pins over; worst u_lanes/g_lane[0].u_store/g_entry[7].value[22]$_DFF_P_/SE 0.3325 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 11
     - run 12
   * - hold at FF
     - -68.2 ps, 156 endpoints
     - -36.1 ps, 175 endpoints
   * - hold at TT, SS
     - -49.7 ps, -25.4 ps
     - -3.3 ps, passes
   * - setup at SS
     - -48.1 ps (11 input endpoints), output -5.3 ps
     - -23.7 ps (1 scan link), outputs pass
   * - clock-pin slew at TT
     - 193.2 ps, 112 pins
     - 60.95 ps, 2 pins
   * - port-register skew at SS
     - 69.5 ps
     - 54.6 ps
   * - slew pins over 0.32 ns at SS
     - 39
     - 16
   * - routing and lvs
     - 1 short at the mirrored register file
     - clean
   * - hold buffers, utilization
     - 14.54%, 62.32%
     - 8.91%, 53.16%

The leaf split brought clock-pin slew from 193 to 61 ps, and with it most of
the hold that routing took away. The register files in R0 routed clean. The
worst hold paths are now the lane input registers ``store_word`` behind
``mem_st_data``, whose clock arrives about 55 ps after the port registers'
mean, so their input needs hold delay at FF that setup at SS cannot pay
for. Utilization is 0.16 points over its band with the die 41 um2 inside
its goal, so the cell area, not the outline, has to come down.

Hold ECO on run 12
~~~~~~~~~~~~~~~~~~

We ran the hold ECO stage on a copy of run 12's filled database in
``build/eco-lsu12`` (``make lsu-hold-eco HOLD_ECO_HOME=build/eco-lsu12``,
three threads). Its first try stopped in the repair on the global router:

.. code-block:: text

   [ERROR GRT-0183] Net u_wr/u_buffer_high/net8173: heap underflow during 3D maze routing.

The router is called from the repair's parasitics update
(``RepairHold::makeHoldDelay`` into ``GlobalRouter::updateDirtyRoutes``, in
a debugger). The new HB4xp67 sat at 112.48, 25.65 um, the midpoint between
the driver of ``store_head[72]`` (96.71 um) and the hold buffer that it
feeds (127.82 um), in the pin channel west of ``u_rd/u_buffer_high``. A
test buffer put there by ``insert_buffer`` alone failed the same way in
incremental global routing, also with ``-allow_congestion``, while one at
127.0 um routed. A placement parasitics source (``est::set_parasitics_src``)
and a session without incremental global routing both still reached the
router, and ``-max_iterations`` does not bound the hold repair. The stage
now writes the net that the last new buffer was put on to
``hold_eco_skip_nets.txt`` and starts the repair again with that net held
dont_touch. The second try finished the repair, and then stopped on the
guard for lost wires:

.. code-block:: text

   hold_eco: 1 nets left alone by the repair
   final |       0 |       0 |            0 |    +0.2% | -37.735 | -1452.549 | u_lanes/store_word[26]$_DFF_P_/D
   hold_eco: 116 cells added, 0 resized
   Error: hold_eco.tcl, 204 hold_eco: 166 unchanged nets lost their wires, against 232 changed nets

The 166 nets, mostly the ``mem_st_data``, ``mem_ix_data`` and ``cmd_*``
port nets of the input registers, had had a delay cell put on and taken
off again by the repair, which left their pins as they were and their
wires gone. They now get their wires back from a DEF of the database
written before the repair (``hold_eco_splice.tcl``), and only nets with a
non-default rule would be routed again. The third try (the stage's own
command, with the skip file of the first) took 4 minutes:

.. code-block:: text

   hold_eco_splice: wires of 166 nets read from build/eco-lsu12/results/asap7/lsu/holdeco/hold_eco_source.def
   hold_eco: 166 nets without wires and with unchanged pins given their wires back
   hold_eco: 116 cells changed, 232 nets to route again, 0 wires removed

The first routing round took 17 minutes (pin access and passes 0 to 4,
violations 194, 26, 14, 3 and 3). Its check on the whole design found 28
markers on the round's nets: 25 corner-spacing markers against held nets
and the three shorts that the scratch router had left. The first version of
the rounds routed both nets of each marker again, and the fault moved to
the held net's next neighbour each time:

.. code-block:: text

   hold_eco_route: round 1, 232 nets, 3 router violations, 28 check markers on them, 20.1 minutes so far
   hold_eco_route: round 2, 51 nets, 0 router violations, 9 check markers on them, 33.7 minutes so far
   hold_eco_route: round 3, 17 nets, 0 router violations, 3 check markers on them, 40.6 minutes so far
   hold_eco_route: round 4, 6 nets, 0 router violations, 6 check markers on them, 44.4 minutes so far
   hold_eco_route: round 5, 10 nets, 0 router violations, 5 check markers on them, 50.0 minutes so far

Its sixth round failed because the scratch script was edited while the
session read it. The rounds now route only the round's own nets again and
show the held nets that a marker names to the scratch router as
obstructions (Hold ECO, above). From round 2 on, with round 1 taken
from its routed DEF:

.. code-block:: text

   hold_eco_scratch: 26 held nets shown to the router by 1387 obstructions
   hold_eco_route: round 2, 28 nets, 1 router violations, 2 check markers on them, 15.2 minutes so far
   hold_eco_scratch: 28 held nets shown to the router by 94 obstructions
   hold_eco_route: round 3, 3 nets, 1 router violations, 0 check markers on them, 20.4 minutes so far

The scratch router's last marker in rounds 2 and 3 was an end-of-line
keep-out of ``u_lanes/g_lane[2].u_store/net8123`` against three of the
obstruction copies, which the check on the whole design did not find. The
rounds therefore end on the check alone, and that session was stopped in
round 4 and started again from there, which replayed rounds 1 to 3 and
ended at round 3. Fill, extraction, the final report and GDS followed.

The stage's own extraction, with the flow's constraints:

.. code-block:: text

   hold_eco: routing took 0.0 minutes in 3 rounds, check left 0 markers, the scratch router 1
   hold_eco: worst slack (ps)      before    after
   hold_eco:   slow   setup        4.9      1.6
   hold_eco:   slow   hold        22.1     21.9
   hold_eco:   fast   setup      226.5    221.1
   hold_eco:   fast   hold       -37.7    -37.8
   hold_eco:   endpoints missing hold 227      220

(The routing time reads 0.0 because that session only replayed rounds 1 to
3.) The path that ran to the end took about 54 minutes at three threads:
the repair 4 minutes, the first round 17 minutes and its check 3, rounds 2
and 3 with their checks 22, and fill, extraction, final report and GDS 8.
The two stopped repair tries took 8 minutes more, and the first version's
rounds 2 to 6 took 41.

Sign-off on the result (``signoff run build/eco-lsu12/lsu.toml --only
routing,slack -j 3 --out build/signoff-eco-lsu12``) against run 12's own
sign-off:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 394 s
   OPEN  slack        30 of 36 items passed, 291 s
           fail setup/func/SS: -0.15833 ns (at least 0), scan_in[2] to u_lanes/store_word[42]$_DFF_P_/SI; 2 of 12943 endpoints miss
           fail output_setup/func/SS: -0.010711 ns (at least 0), u_rd/u_agen/cursor[21]$_DFFE_PP_/QN to scan_out[0]; 1 of 377 endpoints miss
           fail hold/func/FF: -0.035871 ns (at least 0), mem_st_data[26] to u_lanes/store_word[26]$_DFF_P_/D; 163 of 12943 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - after the ECO
   * - cells added, nets routed
     - 
     - 116 HB4xp67, 232 + 28 + 3 nets in 3 rounds, 166 nets given their wires back
   * - router violations left
     - 
     - check 0, scratch router 1 (against its obstruction copies)
   * - sign-off routing markers, DRC deck
     - 0, pass
     - 0, pass (36 of 133 windows)
   * - setup at SS, func
     - -23.7 ps (1 endpoint)
     - -158.3 ps (2 endpoints)
   * - output setup at SS, func
     - +23.1 ps
     - -10.7 ps (1 endpoint)
   * - setup at TT, FF, func
     - +131.4 ps, +213.7 ps
     - +55.5 ps, +169.8 ps
   * - hold at SS, func
     - +22.1 ps
     - +21.9 ps
   * - hold at TT, func and shift
     - -3.3 ps (2 endpoints)
     - -4.0 ps (1 endpoint)
   * - hold at FF, func and shift
     - -36.1 ps (175 endpoints)
     - -35.9 ps (163 endpoints)
   * - output hold at FF
     - -1.3 ps (1 endpoint)
     - +0.8 ps
   * - hold-buffer share (own check)
     - 8.91%
     - 9.13%

The ECO made setup worse at the scan ports. The worst path runs from
``scan_in[2]`` with its 800 ps input delay through five HB4xp67 cells, two
of them new (``hold7946``, ``hold7947``), to a lane input register's scan
input. The flow leaves scan enable free (``SCAN_EN_FREE``), and its
constraints then give the scan ports the whole cycle, so the repair, which
reads them, saw no setup limit there. Sign-off's func mode holds the scan
ports to the functional 800 ps. The new ``hold8178`` on the path to
``scan_out[0]`` did the same at the output. The stage is therefore not part
of ``make lsu-final``, and run 12 stays the load-store unit's result. The
repair has to read sign-off's functional constraints (scan enable held low,
scan ports at 800 ps) before it can join, which was not done here. Its
hold at FF stays set by the ``store_word`` input registers, as on run 11.
Sign-off's DRC deck on the result (``--only drc -j 3 --out
build/signoff-eco-lsu12-drc``, 686 s) passed on its default draw of 36 of
the die's 133 windows.

ECO against sign-off's constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run 12 trial above broke setup because the repair read the flow's SDC.
The stage now times the design as sign-off does and repairs slew and
capacitance ahead of hold. It is the last stage of ``make LEVEL-final`` for
cluster, lsu and array (``HOLD_ECO_LEVELS`` in ``flow/eco.mk``), at three
threads, pinned.

- Constraints. The repair session reads ``constraints/LEVEL_func.sdc``
  with ``SCAN_EN_FREE`` unset (``hold_eco_load.tcl``), so scan enable is
  held low and the scan ports keep their functional 800 ps, as in
  sign-off's func mode. The SDC is read after the SPEF, because it measures
  the port budgets from the mean clock arrival of the routed tree.
- Corners. The stage adds the typical corner to the flow's slow and fast
  ones (``CORNERS`` and ``TYP_LIB_FILES``, with the partitions' typical
  views at the top), since sign-off times TT and run 12 missed hold there.
- Netlist. A partition's final stage swaps SLVT cells with slack to spare
  to LVT after ``6_1_fill.odb`` is written, and sign-off reads the swapped
  ``6_final.odb``. The stage applies the final stage's own swap file
  (``6_vt_swap.txt``) first, so that it starts from the netlist that
  sign-off timed.
- Extraction. On cluster and lsu run 12 and top run 9 the flow's
  ``6_final.spef`` and sign-off's SPEF are equal apart from the path
  divider, since both use the platform's RC rules and the same via
  resistances. The stage therefore extracts in a child session as the
  flow's final report does. It then times each mode at each corner in a
  session of its own, three at a time, because the SDC takes its reference
  register for the port budgets from every corner that is loaded. With all
  three corners in one session the cluster read setup at SS 2.1 ps and hold
  at FF 1.8 ps away from sign-off. Per corner, every func figure before the
  repair equals sign-off's at all three levels.
- Slew and capacitance. Only nets over a limit on their extracted
  parasitics, at any corner, are repaired (``repair_design``). Every other
  net is held dont_touch for that step, because its figure is exact and a
  margin would only move it. Nets at cells held dont_touch (the top's
  H-tree and tap gates) stay held and are listed. The func SDC holds
  ``scan_en`` low, and the resizer leaves a constant net alone, so the case
  is lifted for this step and set again for hold. The hold repair follows
  as before, with the flow's 10 ps margin and a setup margin of 0.
- Margin. A changed net is timed on placement parasitics until it is
  routed. Before the repair, the extraction session compares routed slew
  with the placement estimate at every load pin of a signal net whose
  routed slew is at least 160 ps (half the kit's 320 ps limit). The slew and
  capacitance margin is the one that makes the highest ratio fit,
  1 - 1/ratio, rounded up.
- Lost wires. Incremental global routing can take the wires off nets that
  the repair did not touch (two on top run 9, one on cluster run 12). They
  get their wires back from the DEF written before the repair, as the
  resizer's own losses do.
- Setup guard. After routing, a loss of setup at SS of more than 1 ps in
  either mode that ends below zero stops the stage. Given the trial's
  figures above (func setup at SS from -23.7 to -158.3 ps) it stops, and
  given a drift of 0.5 ps it passes (a short Tcl test of
  ``hold_eco_setup_guard``). It also stopped the cluster's second trial
  below.

Two findings shaped the last two points. Without a parasitics source the
resizer warned ``EST-0027 no estimated parasitics. Using wire load
models.`` and timed every net that it changed with no wire at all. On the
cluster its slew repair then left the bank arbiters at 407.1 ps once routed
(351.0 ps before). With global-route parasitics the slew repair of top run
9 stood at its 7,000th of 15,830 nets for more than ten minutes, and we
stopped it. The stage now sets the placement source
(``est::set_parasitics_src placement``). A probe on the cluster showed that
the nets that the repair does not change keep their SPEF figures with a
source set.

Shift mode is timed but not repaired. OpenSTA passes no clock through a
clock gate whose SE is held at 1, so the registers behind the gates are
untimed in the stage's shift figures (cluster run 12: shift hold at SS
30.3 ps in the stage, 1.5 ps at sign-off). Sign-off times them, and its
func and shift hold figures were equal at every level on runs 12 and 9.

Dry runs in the ECO's work folder (``make -n LEVEL-final``, then ``make -n
array-hold-eco-final``, long arguments cut) show the order at every level:

.. code-block:: text

   make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lsu/config.mk ... synth floorplan place cts route finish
   make --no-print-directory lsu-hold-eco-final
   make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/array/config.mk ... synth floorplan place cts route finish
   make --no-print-directory array-hold-eco-final
   for try in 1 2 3 4 5 6; do ... NUM_CORES=3 FLOW_VARIANT=holdeco WORK_HOME=build/array CORNERS="slow fast typ" TYP_LIB_FILES=... STEP_SCRIPT=flow/scripts/hold_eco.tcl && exit 0; ... done; exit 1
   make -f $(FLOW_HOME)/Makefile ... NUM_CORES=3 FLOW_VARIANT=holdeco ... STEP_SCRIPT=flow/scripts/hold_eco_route.tcl
   make -f $(FLOW_HOME)/Makefile ... NUM_CORES=3 FLOW_VARIANT=holdeco ... do-6_report do-gds
   for view in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_1_merged.gds 6_final.gds; do cp -p ...holdeco/$view ...base/$view || exit 1; done

``make signoff`` runs ``cluster-final lsu-final`` before ``array-final``.
The top's views are written from each partition's ``base/6_final.odb``
(``PARTITION_ODB=build/cluster/results/asap7/cluster/base/6_final.odb`` in
a dry run of ``views``), and its GDS merges ``base/6_final.gds`` of both
(``ADDITIONAL_GDS``). By then the partitions' final stage has replaced
those with its ECO's files, which are newer than the views, so the top's
flow starts again from its views and takes the ECO'd partitions.

We ran the stage on a fresh copy of run 12 (``make lsu-hold-eco`` in a work
folder of its own, three threads, on a machine with a load of about 20).
Its first try was stopped by hand when the slew repair left the one net
over its limit alone, because ``scan_en`` was constant. The second, with
the case lifted for that step, ran to the end in 107 minutes, 80 of them
routing:

.. code-block:: text

   hold_eco: 270 cells swapped to LVT as in the final stage
   hold_eco_extract: routed over estimated slew on 13103 pins: median 1.050, 95% 1.355, highest 3.034 (u_wr/_0913_/A 252.9 ps routed, 83.4 ps estimated)
   hold_eco: routed slew up to 3.034 times the estimate on 13103 pins, margin 68%
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   hold_eco: 171 cells added, 1 resized
   hold_eco: 2 untouched nets given their wires back after global routing
   hold_eco_route: round 1, 342 nets, 16 router violations, 52 check markers on them, 37.1 minutes so far
   hold_eco_route: round 2, 47 nets, 1 router violations, 7 check markers on them, 63.3 minutes so far
   hold_eco_route: round 3, 4 nets, 1 router violations, 0 check markers on them, 79.9 minutes so far

The 16 slew pins are on one scan enable net of lane 0's store entries,
which took two BUFx24 and a larger driver. The hold repair added 168
HB4xp67 and one buffer. It stopped again at the ``store_word`` input
registers (RSZ-0064), whose clock arrives late. The scratch router's last marker is against its own
obstruction copies, and the check on the whole design found none.

.. list-table::
   :header-rows: 1

   * - figure (stage's per-corner timing, func)
     - run 12
     - after the ECO
   * - setup at SS, TT, FF (ps)
     - -23.7, 131.4, 213.7
     - -23.6, 130.7, 209.9
   * - hold at SS, TT, FF (ps, failing endpoints with outputs)
     - 22.1, -3.3 (2), -36.1 (176)
     - 21.9, -3.4 (2), -35.6 (111)
   * - slew pins over 320 ps at SS, TT, FF
     - 16, 7, 16 (worst 333.2 ps)
     - 0, 0, 0
   * - capacitance pins over the limit
     - 0
     - 0
   * - cells added, resized
     -
     - 2 buffers, 168 HB4xp67 and 1 buffer, 1 resized
   * - nets routed, check markers left
     -
     - 342 + 47 + 4 in 3 rounds, 0

The figures before the repair equal sign-off's release run on run 12. The
worst setup path at SS stays on ``scan_in[1]`` and did not move, against
-158.3 ps in the trial that read the flow's SDC, but other input paths
lost setup (sign-off, below). Hold at FF and TT is still set by the
``store_word`` inputs, which need their clock earlier. In the stage's
shift figures hold at FF read -32.7 ps before and -33.2 ps after, on
registers that OpenSTA times in that mode.

Sign-off on the result (``signoff run signoff/lsu.toml --only
slack,electrical,clocks,routing,lvs -j 3 --out build/signoff-eco-lsu``)
found what the stage's own figures did not show:

.. code-block:: text

   fail setup/func/SS: -0.023571 ns (at least 0), scan_in[1] to u_lanes/g_lane[0].u_store/g_entry[10].value[20]$_DFF_P_/SI; 53 of 12943 endpoints miss, by 0.4078 ns in all
   fail hold/func/FF: -0.035623 ns (at least 0), mem_st_data[26] to u_lanes/store_word[26]$_DFF_P_/D; 111 of 12943 endpoints miss, by 1.004 ns in all
   fail pending/*: nothing fails under the pending row lsu:electrical: remove the row

Clock-pin slew at TT stays at run 12's 60.95 ps on two pins. Slew passes at
every corner, output hold at FF passes (it was -1.3 ps on
``mem_st_credit[3]``), and routing and lvs pass. The worst setup path did not
move, but 52 more endpoints now miss setup at SS, among them the input
registers behind ``cmd_stride[29]`` (-21.4 ps), ``mem_ix_data[93]``
(-17.2 ps) and ``cmd_count[1]`` (-15.1 ps). The hold repair put HB4xp67
cells on those port paths with a setup margin of 0 in its own view, which
takes the port budget from a reference register chosen over three corners
and times the new nets on placement parasitics. After routing, in
sign-off's view, the paths ended up to 21.4 ps short. The stage's guard
compared only the worst slack and passed. It now also stops the stage
when more endpoints miss setup at SS than before (checked on these figures
in the Tcl test, 1 before and 53 after, but not yet on a run). The hold
repair needs a setup margin that covers this gap, which was not tried
here, so this result must not be taken into the load-store unit's
database, and ``make lsu-final`` will stop at the guard until the margin is
in.

Run 13
------

Run 13 carries the partition tree step of the run 13 tree trials
(cts_trial.rst, Run 13 tree) and its outline from run 12's routed area at
52% (core 180.144 x 60.480 um, die 182.304 x 62.640 um, 11,420 um2 against
the 11,850 um2 goal). It was built first on branch ``run13`` and built
again from a clean build folder on main (``make lsu-abstract``, six
threads), which gave the same routed database: sign-off of the second build
read setup at SS +5.3 ps and hold at FF -11.4 ps, as the first.

Detailed routing took 1 h 9 min at six threads, 14.6 GB at its peak, and
ended clean after its 7th pass:

.. code-block:: text

   violations after each pass: 11479 1509 815 37 7 7 0

Sign-off of the routed database (``signoff run signoff/lsu.toml --record``,
both builds): 27 checks pass, clocks and electrical among them (TT
clock-pin slew 18.4 ps, run 12 60.95 ps; no slew pins); only slack is
open: setup at SS +5.3 ps; hold at FF -11.4 ps on 117 endpoints (worst
``scan_in[0]`` to ``u_wr/u_w/u_store/g_entry[1].value[52]/SI``, the rest
mostly scan links between store entries), at TT -2.4 ps; output hold at FF
-5.5 ps on ``scan_out[2]``; drop 0.88% and 0.29%; utilization 52.28%.

Run 13, ECO
-----------

Run 12's ECO, with no setup margin, had left 53 input paths short of setup
at SS. On run 13 the ECO ran twice (``make lsu-hold-eco``, three threads):

.. list-table::
   :header-rows: 1

   * - ECO
     - outcome
   * - 20 ps setup margin
     - the repair added 203 cells and stalled at -11.6 ps on ``scan_in[0]``
       to the store entry's scan input, which has 149 ps of setup at SS;
       the incremental global route of the 406 changed nets then stopped
       with GRT-0116 (congestion), before detailed routing
   * - 20 ps setup margin, the endpoint hold step, congestion allowed in
       the incremental global route
     - kept: 388 cells added, routed in 17.3 min in 4 rounds, 0 markers

The gcells' capacity in the incremental global route counts the detailed
router's wires, and the load-store unit is the densest level; detailed
routing and the stage's check on the whole design are the measure. The
global router wrote no congestion report when it was allowed to go on, so
where it saw congestion was not read. The kept ECO's own figures:

.. code-block:: text

   hold_eco: endpoint hold step added 74 delay cells (outputs, before the repair)
   hold_eco: endpoint hold step added 115 delay cells (after the repair)
   hold_eco: 388 cells changed, 772 nets to route again, 384 wires removed
   hold_eco: routing took 17.3 minutes in 4 rounds, check left 0 markers, the scratch router 0
   hold_eco: figure (ps, pins)              before    after
   hold_eco:   func  setup          slow        5.3      4.5
   hold_eco:   func  hold           fast      -11.4      4.8
   hold_eco:   func  hold_endpoints fast        118        0
   hold_eco:   shift hold           fast       -8.7      9.6
   hold_eco:   shift hold_endpoints fast         46        0

Own checks on the ECO's ``6_final.odb``:

.. code-block:: text

   PASS hold_share lsu: 8.06% (limit under 10.0%), 366.4 of 4548.6 um2, 3506 holdN cells and 189 other HB cells
   PASS slvt_share lsu: 22.45% (limit at most 25.0%)
   PASS utilization lsu: 52.57% (target 52.0% within 1.0 points), cells 4603.4 um2 and macros 1123.6 um2 in a core of 180.144 x 60.480 um
   scan_shift: PASS

.. image:: routed.png

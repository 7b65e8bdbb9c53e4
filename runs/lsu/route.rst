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

Top clock tree and routing
==========================

Run 6 takes the top from synthesis through the H-tree, the spine trees,
routing, fill and GDS with ``make array-final PARTITION_STAGE=4_cts`` (six
threads). The partitions were still in detailed routing, so the top was
built against views written from their clock-tree databases (run 10's tree,
placement parasitics, propagated clocks). Their outlines and pins are those
of the routed partitions. Sign-off reads views written from the routed
partitions instead, so the two differ in their clock and arc delays.

H-tree and taps
---------------

flow/array/htree.tcl placed the tree by query from the partitions' clock
pins. The tap gates sit against the pins they drive:

.. code-block:: text

   htree: htree_root                   BUFx24_ASAP7_75t_L   at  137.592  367.470
   htree: htree_centre                 BUFx24_ASAP7_75t_L   at  117.504  223.020
   htree: u_taps/u_tap_cluster_0/u_icg ICGx4_ASAP7_75t_R    at  102.816  298.080
   htree: u_taps/u_tap_lsu/u_icg       ICGx4_ASAP7_75t_R    at  138.294   67.230
   cts_post: host registers -89.9 ps (slow) and -51.4 ps (fast) from the partitions'
   cts_post: host tap with 4 delay cells, +7.4 ps (slow) and +4.5 ps (fast)
   cts_post: spine tap with 0 delay cells, -3.6 ps (slow) and +4.2 ps (fast)

The two spine taps' registers then stand within 7.4 ps of the partitions'
mean register arrival at both corners, as the views give it.

Timing in the flow
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - after the tree and repair
     - +7.9
     - +10.0
     - 781 hold endpoints repaired with 717 buffers
   * - after global routing and setup repair
     - +6.6
     - +4.0
     - overflow 0

Detailed routing ended with no violations. The final report at SS, with
extracted parasitics and the clock-tree views, read a setup WNS of
+80.0 ps and a hold WNS of -2.1 ps at FF. Its own drop analysis, with the
flow's default sources rather than the bump plan, read 3.10% on VDD and
2.46% on VSS. clock_tree.png shows run 6's tree; routed.png now shows run
7 (below).

The GDS merge stopped, because it takes the partitions' routed GDS, which
did not exist yet:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../build/cluster/results/asap7/cluster/base//6_final.gds (errno=2) in Layout.read

Own checks on the routed top: hold buffers 3.38% of the standard-cell area
(717 cells), SLVT 15.62% of the cells. The tap report passes at both
corners (spread 12.6 ps at SS and 10.8 ps at FF).

Sign-off, first run
-------------------

``signoff run signoff/array.toml`` on this database found 30 supply pins of
H-tree and tap cells on no net: ``global_connect`` skips instances held
with dont_touch, and the H-tree's are. Every timing and power check also
stopped, because the partition views had no typical corner. The final
stage now lifts the hold around ``global_connect``, the views include a
typical Liberty, and the AXI fields that the specification fixes are
allowed as constant outputs. The report was run again (``6_report``) and
sign-off with it.

Sign-off, second run
--------------------

The second run (``signoff run signoff/array.toml -j 3``) on the regenerated
database was still running its mutants, goals, faults and record checks
when this pass was landed. Its results so far:

.. code-block:: text

   PASS  lock, size, design, sdc, constrained, exceptions, bench, coverage
   pass apart from their old pending rows: antenna, structure, placement, grid,
     parasitics, corners, equiv, crossings, macros, rtl, routing
   OPEN  drc, lvs      files.gds: there is no file build/array/results/asap7/array/base/6_final.gds
   OPEN  power, ir     macro spa_cluster: there is no file build/cluster/results/asap7/cluster/base/6_final.gds
   OPEN  slack         setup/func/SS: -0.11191 ns, scan_in[8] to u_lsu/scan_in[0]; 2 of 8020 endpoints miss
                       hold/func/FF and hold/shift/FF: -0.000704 ns, u_stream_ctl/cmd_store$_DFF_P_/QN
                       to u_host/ucode_stage[42]$_SDFFE_PN0P_/SI
   OPEN  electrical    slew/func/SS: 20 pins over; worst u_spine_uop/fan_data[74]$_DFF_P_/SI 0.3485 ns (at most 0.32)
   OPEN  clocks        slew/func/TT: 96.17 ps (at most 60), u_taps/cluster_busy_q[1]$_SDFF_PN0_/CLK; 1 of 3224 pins over
   OPEN  gatesim       synth/test=workload: fails from seed1, seed3: Assertion failed in
                       spa_tb.dut.u_u_cluster_3.u_srf.g_input[0].u_buffer: stream buffer read while empty

The setup miss is the top's scan port wired straight to the load-store
unit's first scan flop, which the functional mode times against the
register port's 680 ps budget. The hold miss is one spine scan link. The
gate-level runs fail on an RTL assertion of the cluster (simulated as RTL at
the top) from random start values, before reset has settled. The tree's
figures against the targets wait for flat timing on routed partitions.

Causes and fixes after run 6
----------------------------

Each miss of the second sign-off run was traced in its report before the
next top run:

- ``scan_in[8]`` to ``u_lsu/scan_in[0]``: the path is one buffer
  (``wire896``, BUFx6f) and then one wire of 233 ps with 0.706 ns of slew at
  the partition pin. The flow's SDC gave the scan ports the whole cycle
  wherever the flow leaves ``scan_en`` free, so no repair saw the path. The
  scan data now keep the register port's 680 ps in the flow too; only the
  enable stays free there.
- Slew on 20 scan SI and SE pins, 0.2 to 9% over 0.32 ns at SS: the flow
  repaired slew only at placement, with no margin. The top now repairs with
  15% margins on slew and capacitance (``SLEW_MARGIN``, ``CAP_MARGIN``), and
  the hook after global routing runs ``repair_design`` again with global
  route parasitics before its setup repair.
- TT clock slew of 96.2 ps at ``u_taps/cluster_busy_q[1]/CLK``: the register
  stands at (170.2, 353.4) um and its leaf buffer ``clkbuf_leaf_30_host_clk``
  at (158.7, 246.0), 107 um away. The four ``cluster_busy_q`` registers sit by
  the clusters' busy pins, far apart, and the tree builder clustered them
  with distant sinks. Leaf clusters are now held to 40 um across and 20
  sinks (``-sink_clustering_max_diameter 40 -sink_clustering_size 20``).
- Gate-level simulation: the stream buffer's underrun check fired in 24 of
  91 runs from random start values, at the first clock edge, before reset
  had reached the buffer. The four RTL checks now wait until their unit
  has seen reset once (design review R3-4); synthesis removes them, so no
  netlist changes. ``signoff run --only lock,design,bench,coverage`` passed
  on all three levels with the change.
- Drop: the top's sign-off configuration now names the bump plan's feed
  points (three on each M9 strap under each bump, written by
  ``flow/array/bump_check.tcl``) as its sources.

Hold ECO trial
--------------

A scripted hold repair on the routed database (``flow/scripts/hold_eco.tcl``)
was tried on run 6's ``6_1_fill.odb`` in a session of its own, with three
threads: extraction read once per corner, fill removed, ``repair_timing
-hold`` with 10 ps margin, only the new cells legalized (all others locked),
incremental global routing, then ``detailed_route``.

.. code-block:: text

   hold_eco: before, setup WNS 80.0 ps, hold WNS -0.7 ps
   [INFO RSZ-0046] Found 90 endpoints with hold violations.
       final |       0 |       3 |            0 |    +0.0% |  10.025 |   0.000 | u_useq/loop0_reload[2]$_SDFFE_PN0P_/SI
   hold_eco: 86 cells added
   hold_eco: 172 nets touched, 0 wires removed
       Completing 30% with 216581 violations.

The hold figure before repair matched sign-off's (-0.7 ps), and legalization
moved no old cell. But the nets of the new cells had already lost their
wires when the script came to remove them, and the router then worked on
every net: 216,581 violations at 30% of its first pass, where the top's own
detailed routing had 761, with 13 GB in use. The trial was stopped. No
stage sources the script; the next attempt will take the approach of
removing every signal wire and routing again from the kept guides, whose
cost is a whole detailed route.

Run 7
-----

Run 7 carries the fixes above. It was placed and its tree built against the
partitions' clock-tree views (``PARTITION_STAGE=4_cts``), because the
partitions were still in detailed routing; its sign-off run reads the
routed cluster's views and, until the load-store unit is routed, the
load-store unit's clock-tree views.

The first try stopped in global routing, in the new ``repair_design``
after it:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_taps/u_tap_lsu/u_icg/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_taps/u_tap_lsu/net2022

The hook now holds the nets of dont_touch cells (12 at the top) for the
repair, and global routing was run again from the tree (``make
array-final``). Figures, ps:

.. code-block:: text

   after the tree (cts_post.tcl)      setup -81.29   hold +9.78   (795 hold buffers)
   after global routing and repair    setup -48.30   hold +1.16   overflow 0
   detailed routing                   4119 477 305 0 violations, 50 min
   final report                       setup -29.02   hold -2.72

The setup miss is still ``scan_in[8]`` to ``u_lsu/scan_in[0]``, now with
repeaters: the port stands on the north edge and the load-store unit's
scan input about 300 um south, behind the unit's own 150 ps of setup at its
pin. The 680 ps budget leaves about 160 ps for that wire, which repeaters
do not reach. The scan stitching enters each partition chain straight from
its scan_in port, as the RTL wires it; a top register near the port ahead of
the partition chain would make the long wire a register-to-register path.
That is a change to the top's scan stitching and is not made in this run.

The GDS merge, which takes both partitions' routed GDS, was run once they
existed (``do-gds``). The top's views were then written again from the
partitions' routed databases (each corner in a session of its own), and
sign-off was run on them (``signoff run signoff/array.toml -j 4 --record``).

.. image:: routed.png

Run 7, sign-off
---------------

First on the clock-tree views, before the partitions' GDS existed
(``signoff run signoff/array.toml -j 4``): setup -29.0 ps on
``scan_in[8]`` to ``u_lsu/scan_in[0]``, hold -1.7 ps (3 endpoints), TT clock
slew 74.9 ps at ``u_stream_ctl/ld_addr[15]/CLK`` (3 pins); electrical and
gate-level simulation passed. Then on the routed partitions' views and the
merged GDS (``--record``):

.. code-block:: text

   OPEN  slack        hold/func/FF: -0.031102 ns, u_spine_mem/ix_data[340]$_DFF_P_/QN to u_lsu/mem_ix_data[84]; 9 of 8020 endpoints miss
   OPEN  clocks       slew/func/TT: 74.924 ps (at most 60), u_stream_ctl/ld_addr[15]$_DFF_P_/CLK; 3 of 3224 pins over
   FAIL  macros       lef/spa_cluster, lef/spa_lsu: 11 differences from the LEF that the layout was made with:
                      the obstructions on LVTN, the obstructions on LVTP, ... and 6 more
   OPEN  lvs          shorts: 3 shorts: the inside of u_cluster_3 to u_spine_mem/_0141_ to u_spine_mem/net2801,
                      net897 to the inside of u_cluster_1, cluster_ix_data[70] to the inside of u_cluster_2 ...
   ir                 VDD 0.77% (5.40 mV), VSS 0.53% (3.71 mV), at the 210 bump points of each rail

Setup passes at every corner on the routed views: the load-store unit's
routed scan input needs less setup than its clock-tree view gave. The hold
miss and the three shorts have one cause: the top was placed, balanced and
routed against the partitions' clock-tree abstracts. Those have no
obstructions over the wiring that the partitions' detailed routing added
later, so top wires run where partition wires now are, and the ports'
timing moved. The top must be run again, from synthesis, on the routed
abstracts; continuing run 7's placement would not do, because the database
keeps the abstracts it was placed with.

Run 8
-----

Run 8 is the top again from its floorplan, now against the views written
from the routed partitions of run 10 (``make array-final
PARTITION_BUILD=build/p10``, three threads). ``build/p10`` held a copy of
the partitions' run 10 results, because their run 11 was starting in their
own build folders. Its flow settings are run 7's; the global-route hook
that holds the tree's inner nets to M4 and up (``flow/scripts/grt_pre.tcl``)
was sourced too, and changes nothing the platform's settings had not set.
Figures, ps:

.. code-block:: text

   after the tree (cts_post.tcl)      setup -106.89   hold +9.26   (810 hold buffers)
   after global routing and repair    setup -127.67   hold -19.93  overflow 0
   detailed routing                   4385 564 347 1 0 violations, 1 h 43 min
   final report                       setup -92.34    hold -7.94

The flow's setup miss is ``scan_en`` into ``u_lsu``: the flow leaves
``scan_en`` free so that shift paths get hold repair, and so times it as a
functional input. Sign-off holds it in func mode and times it at the shift
clock in shift mode, where it passes.

The tap report of the final database matches the spine taps to the
partitions' registers within 8.8 and 9.5 ps at FF (run 7: about 100 ps,
from the clock-tree views). Own checks: hold buffers 3.82% of cell area,
SLVT 15.31% of cells (``make array-holdshare array-slvt``).

Sign-off (``signoff run signoff/array.toml -j 3 --record``), with run 10's
partition GDS copied into the partitions' result folders for its layout
checks:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.020342 ns (at least 0), scan_in[4] to u_cluster_2/scan_in[0]; 3 of 8020 endpoints miss
   OPEN  slack        hold/func/FF: -0.009993 ns (at least 0), u_spine_mem/st_data[207]$_DFF_P_/QN to u_spine_mem/st_data[335]$_DFF_P_/D; 30 of 8020 endpoints miss
   OPEN  clocks       slew/func/TT: 61.935 ps (at most 60), u_taps/cluster_busy_q[1]$_SDFF_PN0_/CLK; 1 of 3224 pins over
   FAIL  electrical   slew/func/SS: 1 pins over; worst u_taps/u_tap_lsu/u_icg/ENA 0.3235 ns (at most 0.32)
   FAIL  ir           drop/VDD: 2.2014 % (at most 2), 15.4 mV at u_cluster_1 (226.033, 304.739)
   FAIL  ir           drop/VSS: 2.3073 % (at most 2), 16.2 mV at u_lsu (137.46, 29.684)
   PASS  macros, lvs  (run 7's LEF differences and three shorts are gone)

Running the top on the routed views removed run 7's shorts and LEF
differences and took hold from -31.1 to -10.0 ps. What is left:

- Setup on ``scan_in[4]`` into a cluster's chain, the long wire from the
  north edge that run 7 showed on ``scan_in[8]``. A top register ahead of
  each partition chain would make it a register-to-register path.
- Hold of -10.0 ps on 30 spine paths at FF: what routing added after the
  tree's repair. The hold ECO stage does not yet route in reasonable time
  (runs/cluster/route.rst, Hold ECO).
- Drop of 2.20% and 2.31%, against run 7's 0.77% and 0.53% on the same
  grid and bump plan. This run's analysis loads each cluster with 17.6 mW
  from its view; whether run 7's loaded the partitions at all was not
  checked, since its sign-off folder has since been overwritten. The grid
  needs more strap or via capacity over the partitions.
- One tap gate's enable (0.3235 ns against 0.32 ns) and one clock pin at
  TT (61.9 ps against 60 ps).

Run 9
-----

Run 9 is the top from synthesis on the views of partition runs 12, read from
their own build folders (``make array-final NUM_CORES=6``). It carries the
fixes judged at global routing on run 8: a scan head register at each scan
input, the tap gates at their pins after placement, spine leaves over 40 um
split, hold repair after global routing, the H-tree held to M6 and up, and
the denser grid over the partitions. The die follows the lsu's new outline
(279.288 x 372.330 um, 103,987 um2). Figures, ps:

.. code-block:: text

   after the tree (cts_post.tcl)      setup -25.81    hold +5.18   (938 hold buffers)
   after global routing and repair    setup -34.62    hold +10.01  (253 more) overflow 0
   detailed routing                   4459 648 448 3 2 ... 0 violations, 1 h 11 min
   final report                       setup -10.34    hold -8.32   (2 endpoints)

The flow's setup miss is ``scan_en`` into ``u_lsu`` again (run 8 above).
Tree step: 11 scan heads, chains of 2,408 and 2,409 flops; 19 of 167 spine
leaves over 40 um split with 60 buffer copies; the host tap got five delay
cells and the spine tap three.

Sign-off (``signoff run signoff/array.toml --record --only`` for the
recorded figures, then the whole release run), against run 8:

.. list-table::
   :header-rows: 1

   * - check
     - run 8
     - run 9
   * - setup at SS
     - -20.3 (scan_in[4])
     - +94.7
   * - hold at FF
     - -10.0 (30 endpoints)
     - -5.2 (1 endpoint, a scan link from ``u_spine_mem`` to ``u_host``)
   * - ir (VDD, VSS, %)
     - 2.20, 2.31
     - 1.585, 1.286 (pass)
   * - clock-pin slew at TT
     - 61.9 (1 pin)
     - pass
   * - slew over 0.32 ns at SS
     - 1 pin
     - 66 pins (fail)
   * - equiv and rtl
     - pass
     - fail on 11 partition scan_in pins
   * - power (mW)
     - 112.3
     - 114.5

The scan heads fixed setup at the scan inputs but broke equivalence. They are
added in placement, so the synthesised netlist and the RTL drive each
partition's ``scan_in`` straight from the port, and the final netlist
through a head. ``[[inserted]]`` takes top ports only: a trial with
``u_cluster_*/scan_in*`` added stopped with "matches no port of the final
netlist". The heads belong in the RTL as a scan-input pipeline stage.

The 66 slew pins are on long routed spine wires and on one wide net. A
BUFx2 drives a 146 um wire from ``u_spine_mem/ix_data[191]`` (0.392 ns at its
load), and a BUFx10 drives 123 loads in ``u_xsw`` (0.142 ns at the driver,
0.375 ns at the far loads). The repair after global routing saw both under
the limit on global-route parasitics. They need a slew repair on the routed
database, as part of the ECO stage.

The drop passes once the sign-off bump plan was copied from this
floorplan's ``reports/bumps.rpt``. The first release run had stopped on a
source that lay on no wire, because the die had moved with the lsu's outline
and ``signoff/array.toml`` still held run 8's bump points. The floorplan's
bump check now fails when the two differ (seen failing on run 8's copy).

The tap report (``make array-taps``) fails: 8 H-tree guides run off M6 and
M7, most on ``clk_centre`` (M5 45.0, 57.6 and 30.2 um). Partition taps
spread 11.3 ps at SS, and the spine taps sit 21.4 and 13.5 ps above the
partitions' mean in that estimate (flat timing, runs/flat_timing.rst, reads
4.4 and 12.3). Own checks: hold buffers 5.42% of cell area, SLVT 14.71% of
cells.

ECO on run 9
------------

The routed-database ECO (runs/lsu/route.rst, ECO against sign-off's
constraints) is now the last stage of ``make array-final``. We ran it on a
copy of run 9 with the partitions' run 12 views from that run
(``make array-hold-eco`` in a work folder of its own, three threads). The
whole stage took 67 minutes: the repair 5, routing 50, then extraction,
timing, the final report and GDS.

Before the repair the stage's figures equal sign-off's on run 9 in func
mode (setup at SS 94.7 ps, hold at FF -5.2 ps, 66, 54 and 59 slew pins at
SS, TT and FF). The 66 slew pins lie on eight nets. Routed slew on the spine
is up to twice the placement estimate (``u_xsw/_1567_/B``, 387.0 ps routed
and 190.2 ps estimated, highest of 4,782 load pins at 160 ps or more), so
the eight nets were repaired with a margin of 51%:

.. code-block:: text

   hold_eco: routed slew up to 2.035 times the estimate on 4782 pins, margin 51%
   hold_eco: 8 nets over a slew or capacitance limit to repair
   [INFO RSZ-0038] Inserted 14 buffers in 8 nets.
   hold_eco: slew and capacitance repair added 14 cells and resized 3
   hold_eco: 51 cells added, 3 resized
   hold_eco: 2 untouched nets given their wires back after global routing
   hold_eco_route: round 1, 99 nets, 3 router violations, 13 check markers on them, 35.1 minutes so far
   hold_eco_route: round 2, 8 nets, 0 router violations, 1 check markers on them, 48.6 minutes so far
   hold_eco_route: round 3, 1 nets, 0 router violations, 0 check markers on them, 50.2 minutes so far

The 14 buffers split the long ``u_spine_mem`` wires (BUFx4f to BUFx6f every
few tens of microns) and the ``u_xsw`` net of 123 loads (two BUFx24), and
three ``u_spine_mem`` drivers were sized up. The hold repair added 37
HB4xp67. No net at a held cell (H-tree, tap gates) was over a limit.

.. list-table::
   :header-rows: 1

   * - figure (stage's per-corner timing, func)
     - run 9
     - after the ECO
   * - setup at SS, TT, FF (ps)
     - 94.7, 236.8, 301.1
     - 95.0, 237.0, 301.3
   * - hold at SS, TT, FF (ps)
     - 20.5, 12.3, -5.2 (1 endpoint)
     - 26.1, 17.2, 3.8
   * - slew pins over 320 ps at SS, TT, FF
     - 66, 54, 59 (worst 391.7 ps)
     - 0, 0, 0
   * - capacitance pins over the limit
     - 0
     - 0
   * - cells added, resized
     -
     - 14 buffers and 37 HB4xp67, 3 resized
   * - nets routed, router violations, check markers
     -
     - 99 + 8 + 1 in 3 rounds, 0, 0

In shift mode the stage read the same hold and slew figures as in func,
and setup moved by 0.3 ps. The stage was run before its slew repair lifted the ``scan_en``
case (runs/lsu/route.rst), which changes only nets that are constant in
func mode and over a limit, and the top had none. The timing views are
those of partition run 12, not of the partitions after their own ECO.

Sign-off on the result (``signoff run signoff/array.toml --only
slack,electrical,clocks -j 2 --out build/signoff-eco-array``) passes every
timing, slew and capacitance item in both modes at all three corners:

.. code-block:: text

   pass setup/func/SS 0.095008 ns (at least 0), scan_in[8] to scan_head_8/D
   pass hold/func/FF 0.003802 ns (at least 0), u_spine_mem/ld_data[194]$_DFF_P_/QN to u_spine_mem/st_data[375]$_DFF_P_/SI
   pass slew/func/SS 0 pins over; worst u_xsw/_1859_/B 0.3075 ns (at most 0.32)
   PASS  clocks       10 of 10 items passed, 528 s
   fail pending/*: nothing fails under the pending row array:slack: remove the row
   fail pending/*: nothing fails under the pending row array:electrical: remove the row

On run 9 the two pending rows for slack and electrical would go. Hold at FF
(+3.8 ps) is the same in func and shift, as is the slew (worst 307.5 ps at
SS). Sign-off's drc and lvs were not run on the result, and its routing
check (``--only routing -j 1``) was stopped unfinished after 22 minutes.
The stage's own check on the whole design left no marker.

Run 10
------

Run 10 is the top from synthesis on the same views of partition runs 12
(``make array-final NUM_CORES=6``). Its changes against run 9:

- The scan heads are registers of the RTL (``scan_head_q``), so the top's
  netlist and RTL agree at the partitions' ``scan_in`` pins. The stitching
  walks through each head and keeps it first in its chain, and the port
  register move puts it next to its pin.
- Slew is repaired with a 35% margin at placement and after global routing,
  and nets are held to 32 loads after global routing. On run 9 the routed
  slew of the pins that ended over 250 ps was 1.22 times the global-route
  estimate at the median and 1.49 times at the 90th percentile (6,289 pins
  over 160 ps at global routing against 5,111 routed, read in one session
  each on run 9's databases); 0.32 ns / 1.49 gives 0.215 ns, so the margin
  was set to 35%.

Figures, ps:

.. code-block:: text

   after the tree (cts_post.tcl)      setup -13.10    hold +8.94   (722 hold buffers)
   after global routing and repair    setup -14.95    hold +10.04  (157 more; 1,278 buffers in 147 nets for slew and fanout)
   detailed routing                   3948 577 380 5 0 violations, 47 min
   final report                       setup -1.76     hold -0.40   (1 endpoint)

The flow's setup miss is ``scan_en`` into ``u_lsu`` again, which only the
flow times (the sign-off modes hold ``scan_en`` or give it the shift period).
Tree step: 17 of 167 spine leaves over 40 um split with 46 buffer copies; the
host tap got seven delay cells and the spine tap three.

Sign-off (``signoff run signoff/array.toml``, build/s10-array-full), against
run 9:

.. list-table::
   :header-rows: 1

   * - check
     - run 9
     - run 10
   * - setup at SS
     - +94.7
     - +13.3
   * - hold at FF
     - -5.2 (1 endpoint)
     - -2.0 (1 endpoint, a scan link from ``u_spine_mem/ix_data[157]`` to
       ``u_useq/uop_data[127]``)
   * - slew over 0.32 ns at SS
     - 66 pins (worst 0.392 ns)
     - 4 pins (worst 0.326 ns, loads of one net in ``u_xsw``)
   * - equiv and rtl
     - fail on 11 partition scan_in pins
     - pass
   * - clocks, routing, lvs, ir, grid, macros, power
     - pass
     - pass

The whole run took 2 h 19 min and ended ``SIGNOFF FAIL array (not signed
off): 26 passed; failed: record; open: slack, electrical, levels``. drc
passed on 213 of the die's 1,064 windows, as the command draws them, and so
did mutants, gatesim, bench and coverage on the RTL with the heads. The
record check failed because the cell area (2,331.9 against 2,243.2 um2) and
the setup slack moved past their 2% from the figures recorded on run 9.

Setup at SS came down from +94.7 to +13.3 ps (a register-port path from
``u_host/addr_q[1]`` to ``u_stream_ctl/kernel_length[60]``) and still passes.
The remaining hold miss and the four slew pins are left to the ECO on the
routed database, which has not run on the top yet.

Own checks on run 10: hold buffers 4.97% of cell area, SLVT 14.58% of cells,
the shift simulation passes on all 11 chains of 2,408 and 2,409 flops (it
first failed every chain with every bit inverted, because the heads feed
their partitions through an inverter; the test now counts those inverters,
doc/dft.rst), idle power 7.03% parked after the workload and after a kernel
that leaves input unread. The tap report still fails on 135 um of
``clk_centre`` on M5 (runs/array/taps.rst). The pin order of the top moved
with the new netlist and was written again (doc/pins/array_pins.csv).

Run 10, ECO
-----------

The routed-database ECO, now the last stage of ``make array-final``, ran on
run 10 in its own build folder (``make array-hold-eco-final``, three
threads, 35 minutes). Routed slew on this database was 1.05 times the
estimate at the median and up to 2.07 times, so the two nets over a limit
were repaired with a 52% margin:

.. code-block:: text

   hold_eco: routed slew up to 2.074 times the estimate on 2084 pins, margin 52%
   hold_eco: 2 nets over a slew or capacitance limit to repair
   hold_eco: slew and capacitance repair added 2 cells and resized 0
   hold_eco: 59 cells added, 0 resized
   hold_eco_route: round 1, 118 nets, 1 router violations, 10 check markers on them, 17.9 minutes so far
   hold_eco_route: round 2, 10 nets, 0 router violations, 0 check markers on them, 22.4 minutes so far
   hold_eco: routing took 22.4 minutes in 2 rounds, check left 0 markers, the scratch router 0

Sign-off on the result (``signoff run signoff/array.toml --record --only
size,structure,equiv,placement,slack,electrical,clocks,routing,power,lvs,gatesim``,
build/s10-array-eco), against run 10 before the ECO, ps:

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - run 10 with the ECO
   * - setup at SS
     - +13.3
     - +13.3
   * - hold at FF
     - -2.0 (1 endpoint)
     - +9.6
   * - slew over 0.32 ns at SS
     - 4 pins (worst 0.326 ns)
     - none (worst 0.300 ns)
   * - size, structure, equiv, placement, clocks, power, gatesim, routing, lvs
     - pass
     - pass

The run ended ``SIGNOFF FAIL array (not signed off): 9 passed; failed:
slack, electrical`` only because the two pending rows had nothing left
under them, and they were then removed. It wrote the main figures to
runs/signoff.csv (cell area 2,337.9 um2, setup slack 13.3 ps, hold slack
9.6 ps, power 114.3 mW). Shift mode reads the same hold and slew figures.
Hold buffers are 5.20% of cell area and SLVT cells 14.53% after the ECO.
The shift simulation on the ECO's final netlist (top run 10 with the ECO)
finished after this record was first written and passes on all 11 chains,
as the one before the ECO did (Run 10 above).
The slack and electrical
rows of the top are gone from signoff/pending, and the top now fails only
``levels``, since neither partition passes. drc and ir were not run again
on the ECO's result; the full run before it passed both.

Run 11
------

Run 11 was the top from synthesis on the views of partition runs 13 before
their ECO, with the scan heads and its own routed-database ECO (``make
array-final``). It routed with 0 router violations; the flow's figures after
the ECO were setup at SS -0.5 ps on one endpoint and hold at FF +10.0 ps
(-1.7 ps before the ECO), with no slew pins. It was not signed off, and
flat timing, the tap report and idle power were not run on it, because the
partitions' ECO was changed before it could be: its views were no longer
those of the partitions to be signed off. Its build folder was lost with
the machine.

Run 12
------

Run 12 is the top from synthesis on the views of partition runs 13 after
their routed-database ECO (runs/cluster/route.rst and runs/lsu/route.rst,
Run 13, ECO), from a clean build folder (``make array-final``, six threads,
58 min with the ECO). The die is 276.210 x 368.280 um (101,723 um2 against
the 106,100 um2 goal). The global route's guides keep every H-tree net on
M6 and M7 (``clk_centre`` 45 um on M6 and 196 um on M7; runs/array/taps.rst).
Detailed routing took 21.7 min and ended clean after its 7th pass:

.. code-block:: text

   violations after each pass: 4009 614 347 17 4 4 0

The routed-database ECO added 53 hold cells on scan links of the spine
(endpoint hold step: none needed) and routed them in 9.6 min in 2 rounds
with 0 markers:

.. code-block:: text

   hold_eco: figure (ps, pins)              before    after
   hold_eco:   func  setup          slow        3.4      3.4
   hold_eco:   func  hold           fast        3.7      7.6
   hold_eco:   func  hold_endpoints fast          0        0
   hold_eco:   func  slew_pins      slow          0        0
   hold_eco:   shift hold           fast        3.7      7.6

Own checks and the other scripts on the result:

.. code-block:: text

   PASS hold_share array: 5.27% (limit under 10.0%), 122.7 of 2327.2 um2, 1083 holdN cells and 157 other HB cells
   PASS slvt_share array: 14.46% (limit at most 25.0%)
   PASS idle_power: standard-cell power idle 7.848 mW is 6.71% of full load 116.900 mW at TT, and 7.841 mW (6.71%) parked after a kernel that leaves input unread
   PASS tap arrivals at slow
   PASS tap arrivals at fast
   scan_shift: spa_array, 11 chains, 26496 flops, balance ok 0.0%
   scan_shift: PASS
   reset_xcheck: PASS
   handoff-check: 0 failed

Flat timing passes in both modes at both corners (setup +3.4 ps at SS, hold
+6.7 ps at FF); of the clock figures, skew (138.6 ps) and the spine tap
(29.7 ps) miss at SS (runs/flat_timing.rst).

Sign-off (``signoff run signoff/array.toml --record -j 4``, 55 min, with
both partitions' passing runs in their own folders):

.. code-block:: text

   SIGNOFF PASS array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ir drop/VDD | 1.4846 % (at most 2), 10.4 mV at u_cluster_3 (224.376, 149.452)
   ir drop/VSS | 1.3766 % (at most 2), 9.64 mV at u_cluster_0 (52.026, 298.479)
   levels spa_cluster | .../so-cluster/report.json says PASS
   levels spa_lsu | .../so-lsu/report.json says PASS
   clocks slew/func/TT | 43.783 ps (at most 60), u_useq/kbusy_q[2]$_SDFF_PN0_/CLK; 0 of 3235 pins over
   clocks port_skew/func/SS/clk | 0.035109 ns (at most 0.0625); 0 of 108 port registers over

.. image:: routed.png

Run 12, clock ECO
-----------------

Flat timing of run 12 read the spine tap's registers 29.7 ps before the
partitions' mean at SS, where the tree step and the tap report read 7.6 ps
and 3.1 ps. Two estimates lay behind the tree step's figure. The
partitions' side was each view's mid-range (min and max clock tree path
arcs), which on runs 13 sits about 5 ps before the registers' mean,
weighted by register count. The spine's own side was timed on placement
parasitics with every clock wire on M6, which read its tree about 17 ps
slower than extracted.

Each view now carries its registers' mean clock latency beside it
(``build/array/views/NAME_slow.latency`` and ``NAME_fast.latency``), and a
clock round on the routed database ahead of the hold ECO
(``flow/scripts/clock_eco.tcl``, variant ``clockeco``) matches the spine
taps again on the extracted parasitics. The tree step with the mean latency
gives the same tree as before (one delay cell on the spine tap, five on the
host tap; a scratch tree step read -12.1 ps where run 12's had read
-7.6 ps), so run 12's routed database stands and the round ran on it:

.. code-block:: text

   clock_eco: host tap registers +1.3 ps (slow) and -6.8 ps (fast) from the partitions' (routed, no derating)
   clock_eco: host tap with 0 delay cells added, +1.3 ps (slow) and -6.8 ps (fast)
   clock_eco: spine tap registers -19.2 ps (slow) and -11.9 ps (fast) from the partitions' (routed, no derating)
   clock_eco: spine tap with 1 delay cells added, +5.1 ps (slow) and +2.1 ps (fast)
   hold_eco: routing took 0.4 minutes in 1 rounds, check left 0 markers, the scratch router 0

The first version put the new cell behind the tap's delay cell, on the
tree's root net, and stopped in the splice, which carries no non-default
rule (``hold_eco_splice: net clk_spine_delay_1 has a non-default rule``).
The cell now goes in front of the delay cell, so only two stubs between
neighbouring cells change and the root net keeps its wires and its rule.

The hold ECO then started from the clock round's database and took 17 min
at three threads, with 131 hold cells routed in 3 rounds and 0 markers:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - run 12 with its ECO
     - clock round
     - clock round and hold ECO
   * - setup, SS
     - +3.4
     - +7.9
     - +7.9
   * - hold, FF
     - +7.6
     - -3.4 (2 endpoints)
     - +4.2
   * - spine tap from the partitions, SS, flat
     - -29.7
     - 
     - +4.1
   * - spine tap from the partitions, FF, flat
     - -7.2
     - 
     - +7.7
   * - skew, SS, flat
     - 138.6
     - 
     - 136.6

Flat timing passes in func and shift at both corners (setup +7.9 ps at SS,
hold +4.2 ps at FF), and of the clock figures only skew at SS misses
(runs/flat_timing.rst). Hold buffers are 5.60% of cell area, SLVT cells
14.38%, the tap report passes at both corners, and the idle ratio is 6.71%.

Run 13
------

Run 13 is the top from synthesis on the views of partition runs 13 after
the load-store unit's clock ECO (runs/lsu/route.rst, Run 13, clock ECO),
``make array-final`` at six threads on a loaded machine. The views now
carry each partition's earliest and latest register latency beside the
mean. The die is run 12's, 276.210 x 368.280 um. The tree step put four
delay cells on the host tap (five in run 12) and one on the spine tap.
Detailed routing took 19.3 min and ended clean after its 5th pass:

.. code-block:: text

   violations after each pass: 3952 673 331 4 0

The global router left 148 um of ``clk_centre`` on M4 and M5 (45.0 and
51.9 um vertical runs on M5 along the spine, 18.8 um on M4), which the tap
report fails (runs/array/taps.rst). Its congestion report shows M6 at
2.7% and M7 at 0.4% of their capacity with no overflow, and every other
H-tree net stayed on M6 and M7. Runs 9 and 10 routed that net the same way
and run 12 did not. Why the router does not hold it to the clock layers
that ``grt_pre.tcl`` sets was not found.

Clock ECO
~~~~~~~~~

Flat timing of a first version of this round read skew at SS at 100.2 ps:
its partition-tap step had moved the load-store unit's tap 19 ps earlier
against the clusters (its ICG to LVT and then SLVT), so that the unit's
command registers (433.2 ps) came before everything, while a register on
the host tap (``u_taps/cluster_busy_q[1]``, 533.4 ps) set the late end, and
the step had counted only the partitions. The step now counts the top's
own registers as well. A second fault stopped that version's hold ECO: on
the host tap a cell put in and taken out again left its feed net, which has
the tree's non-default rule, without wires after the incremental global
route. The spine-tap step now predicts one more stage from the delay of the
buffer that drives the last delay cell, and never takes a cell out.

.. code-block:: text

   clock_eco: partition registers spread 97.3 ps (slow) and 85.7 ps (fast), taps within 5.6 and 3.6 ps (routed, no derating); earliest in u_cluster_1 and top, latest in u_lsu and u_lsu
   clock_eco: u_taps/u_tap_lsu/u_icg ICGx4_ASAP7_75t_R to ICGx4_ASAP7_75t_L; spread 94.4 ps (slow) and 82.8 ps (fast), taps within 14.4 and 4.1 ps
   clock_eco: htree_tap_cluster_1 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R; spread 94.1 ps (slow) and 82.8 ps (fast), taps within 18.8 and 4.1 ps
   clock_eco: host tap, one more cell would read about +19.1 ps (slow) and +5.3 ps (fast)
   clock_eco: spine tap with 1 delay cells added, +5.7 ps (slow) and +1.6 ps (fast)
   hold_eco: routing took 0.6 minutes in 1 rounds, check left 0 markers, the scratch router 0

The hold ECO then added 204 cells (2 of them for slew) and routed them in
13.0 min in 4 rounds with 0 markers:

.. list-table::
   :header-rows: 1

   * - figure (ps, ECO sessions)
     - run 13 routed
     - clock round
     - clock round and hold ECO
   * - setup, SS
     - +8.0
     - +7.4
     - +9.2
   * - hold, FF
     - +3.2
     - -6.1 (18 endpoints)
     - +9.9

Sign-off (``signoff run signoff/array.toml --record``, eight threads) gave
SIGNOFF PASS, 29 checks: setup at SS +9.2 ps, hold at FF +9.9 ps, TT
clock-pin slew 52.8 ps, port-register skew 44.4 ps at SS, drop 1.48% VDD
and 1.38% VSS. Flat timing and every flat clock figure pass at both corners
(skew 93.6 ps at SS and 79.4 ps at FF; runs/flat_timing.rst). Hold buffers
are 6.61% of cell area, SLVT cells 14.34%, and the idle ratio is 6.77%.

H-tree layers
~~~~~~~~~~~~~

The tap report fails on ``clk_centre`` alone (runs/array/taps.rst). In a
scratch session outside the flow, global routing of run 13's tree database
(``4_cts.odb``, the platform's layer adjustment, signal layers M2 to M7 and
clock layers M6 to M7 as ``grt_pre.tcl`` sets them) was run twice, once as
it stands and once with the non-default rule of the tap's delay nets on
``clk_centre``. The guides of that net by layer:

.. list-table::
   :header-rows: 1

   * - global route
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - as the flow routes it
     - 6
     - 6
     - 6
     - 16
     - 9
     - 9
     - 3
   * - with the tree's non-default rule on ``clk_centre``
     - 6
     - 6
     - 6
     - 6
     - 6
     - 15
     - 6

With the rule, M1 to M5 hold only the six via stacks at its pins. Of the
H-tree's nets only the taps' delay nets carry the rule, and the others,
which have one or two loads where ``clk_centre`` has five, stay on M6 and
M7 without it. The first case gives the same guides as the flow, so the
trial reproduces it. The fix is to give the
H-tree's inner nets the rule in the tree step and build the top again; that
was not done in this run.

Run 14
------

Run 14 is run 13 again from its tree step (``make array-final`` at six
threads, synthesis, floorplan and placement unchanged), on the same views of
partition runs 13, with two changes in the tree step:

- ``cts_post.tcl`` gives the nine H-tree nets from the clk port to the leaf
  drivers the non-default rule that the tree builder puts on the spine taps'
  nets (``CTS_NDR_0``, double spacing), as the trial above did for
  ``clk_centre``. The stubs from the tap buffers on stay without a rule,
  since the routed-database ECO cannot splice a net that has one.
- ``htree.tcl`` puts each spine tap and its leaf driver on the nearest row
  clear of the M6 straps, as it did for the tap buffers. A first global
  route with the rule alone, whose detailed routing was stopped, had the host
  tap's row under the strap pair over the spine at y = 276.0 to 276.7 um,
  and the 2 um link from ``htree_host`` to the tap went on M4 (one 2.3 um
  guide), where run 13 had found an M6 track for it without the rule.

Guides of the H-tree nets after run 14's global route, in um by layer (the
M1 to M5 figures are one-cell via stacks at pins):

.. code-block:: text

   clk         M1 0.6  M2 1.3  M3 1.3  M4 1.3  M5 1.3  M6 0.6
   clk_north   M1 1.7  M2 1.7  M3 1.7  M4 1.7  M5 1.7  M6 73.5
   clk_south   M1 1.7  M2 1.7  M3 1.7  M4 1.7  M5 1.7  M6 73.5
   clk_lsu     M1 1.1  M2 1.1  M3 1.1  M4 1.1  M5 1.1  M6 2.3   M7 35.3
   clk_host    M1 1.1  M2 1.1  M3 1.1  M4 1.1  M5 1.1  M6 2.3
   clk_spine   M1 1.1  M2 1.1  M3 1.1  M4 1.1  M5 1.1  M6 4.0   M7 2.3
   clk_centre  M1 3.4  M2 3.4  M3 3.4  M4 3.4  M5 3.4  M6 58.7  M7 198.9
   clk_trunk   M1 1.1  M2 1.1  M3 1.1  M4 1.1  M5 1.1  M6 25.1  M7 72.4
   clk_root    M1 1.2  M2 1.2  M3 1.2  M4 1.2  M5 1.2  M6 4.0   M7 71.9

``clk_centre`` had M4 33.6 and M5 124.3 um in run 13's global route. The
global route had no overflow (7.05% of the resources used). Detailed routing
took 15.9 min and ended clean after its 5th pass:

.. code-block:: text

   violations after each pass: 2592 494 364 3 0

The clock ECO swapped three cells at the partition taps (the load-store
unit's tap ICG R to L, ``htree_tap_cluster_1`` and ``htree_tap_cluster_0``
L to R) and added one cell to the spine tap; the hold ECO then added 250
cells and routed them in 19.3 min in 4 rounds with 0 markers:

.. list-table::
   :header-rows: 1

   * - figure (ps, ECO sessions)
     - run 14 routed
     - clock round
     - clock round and hold ECO
   * - setup, SS
     - +24.8
     - +32.1
     - +23.7
   * - hold, FF
     - +3.0
     - -3.9 (24 endpoints)
     - +8.9

The tap report passes at both corners (runs/array/taps.rst), and flat
timing and every flat clock figure pass at both corners (skew 92.3 ps at SS
and 79.7 ps at FF; runs/flat_timing.rst).

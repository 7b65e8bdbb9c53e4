Scan chain trials
=================

These trials set the number of chains, the head registers at the top and
the re-order of the chains after the clock tree. The rules that followed
are in Design for test.

Two load-store chains, copies of the placed databases
-----------------------------------------------------

Before the stitching hook was in the flow, we stitched copies of the
``3_place`` databases of all three levels, before any chain existed, with
the same script:
``make -f Makefile -f flow/dft.mk SCAN_COPY_FROM=build/dft/source
cluster-scan-copy lsu-scan-copy array-scan-copy``. The load-store unit then
had two chains and the top ten.

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chain lengths
     - spread
     - chain wire (um, Manhattan, pin to pin)
   * - ``spa_cluster``
     - 4,258
     - 2,134 and 2,124
     - 0.5%
     - 3,325 and 3,180
   * - ``spa_lsu``
     - 6,229
     - 3,099 and 3,130
     - 1.0%
     - 4,332 and 3,653
   * - ``spa_array``
     - 3,224 own, 26,485 in all
     - 2,532 (chains 0 to 7), 3,099 and 3,130 (chains 8 and 9)
     - 23.6%, fails the 10% limit
     - top part from the partition pin to the port: 1,220 to 1,733
       (chains 0 to 7), 415 and 423 (chains 8 and 9)

We also ran the hook once in the flow's own steps for the load-store unit,
from its ``3_2_place_iop`` database through global placement, resize and
detailed placement in a build folder of its own (build/dft/flow). It gave
chains of 3,126 and 3,103 flops (0.7%), and the shift test passed on the
``3_5_place_dp`` netlist, after ``repair_design`` and legalization.

The top missed the balance limit, and no order of the flops could meet it.
The load-store unit holds 6,229 flops, so the longer of its two chains held
at least 3,115. That is above the mean of the ten top chains (2,648.5), so
the chains through the load-store unit took no top flops. The other eight
shared 17,032 cluster flops and 3,224 top flops, which gave 2,532 each, and
the longest chain was then at least 23% above the shortest. The balance
needed a third chain in the load-store unit and an eleventh top chain (or
four and twelve), which changed the top's ports and the plan's scan
architecture (design review R3-1).

The shift test on the copies:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - bits compared per chain
     - mismatches, unknown
     - verdict
   * - ``spa_cluster``
     - 2
     - 201 and 211
     - 0, 0
     - PASS
   * - ``spa_lsu``
     - 2
     - 232 and 201
     - 0, 0
     - PASS
   * - ``spa_array``
     - 10
     - 799 (chains 0 to 7), 232 and 201
     - 0, 0
     - FAIL on the chain balance only

Every chain of every level shifted correctly. The top simulation of about
138,000 cells took 17 minutes, the cluster 2 minutes.

Three load-store chains, run 5
------------------------------

The load-store unit was given three chains (``scan_in[2:0]``) and the top
eleven, each through one partition chain, and the stitching hook went into
the flow (``POST_GLOBAL_PLACE_TCL`` in flow/common.mk). A clean placement
of every level from one checkout (run 5 of the cluster and load-store
placements, and run 5 of the top) gave, from the ``scan_chains.rpt`` of
each level:

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - chain lengths
     - spread
   * - ``spa_cluster``
     - 4,258
     - 2
     - 2,127 to 2,131
     - 0.2%
   * - ``spa_lsu``
     - 6,229
     - 3
     - 2,068 to 2,081
     - 0.6%
   * - ``spa_array``
     - 26,485 in all
     - 11
     - 2,407 to 2,408
     - 0.0%

The shift test passed on all three placed netlists of that build (``make
cluster-scan-sim lsu-scan-sim array-scan-sim``), with no mismatch and no
unknown bit on any chain:

.. code-block:: text

   scan_shift: spa_cluster, 2 chains, 4258 flops, balance ok 0.2%
   scan_shift: PASS
   scan_shift: spa_lsu, 3 chains, 6229 flops, balance ok 0.6%
   scan_shift: PASS
   scan_shift: spa_array, 11 chains, 26485 flops, balance ok 0.0%
   scan_shift: PASS

Head registers, top runs 8 to 10
--------------------------------

In top run 8 each ``scan_in`` port drove its partition chain through the
port buffer and a long wire, timed against the register port's 680 ps
budget in ``func``. Sign-off found setup at SS short by 20.3 ps on
``scan_in[4]`` into ``u_cluster_2``, and flat timing by 103.6 ps on
``scan_in[10]`` into the load-store unit, whose pins lie 300 um from the
north edge.

The trials on run 8's database below and top run 9 added a head register
at each pin in placement, which left the partitions' ``scan_in`` pins
behind a register that neither the synthesized netlist nor the RTL had, so
sign-off's equiv and rtl checks failed on those 11 pins in run 9. From top
run 10 on the heads are in the RTL (design review R3-5).

Until these trials the top's stitching read the partition chain reports in
build/cluster and build/lsu, whatever partition run they came from. With
them it began to trace the chains of the partition database that the views
come from. Run
10's partitions gave 2,127 and 2,131 for the cluster and 2,075, 2,081 and
2,073 for the load-store unit, the lengths that the shift test measured on
their final netlists.

We took the top from run 8's ``3_2_place_iop`` database through global
routing in build/top-fix against the views of partition run 10. This was
trial A of the top's clock fixes after run 8, whose placement trials B and
C share:

.. code-block:: text

   place_post: 5 tap gates at their partition clk pins
   port_registers: 85 port registers moved to their pins; farthest before 56.3 um (ctl_we u_host/we_q$_DFF_P_)
   scan_stitch: 11 chains, 2407 to 2408 flops, balance ok (0.0%)
   place_post: 11 scan head registers, chains 2408 to 2409 flops, balance ok (0.0%)

Paths on ``scan_in`` at global routing (trial C, OpenSTA with global-route
parasitics, ``func`` with ``scan_en`` low, 5% derates), in ps:

.. list-table::
   :header-rows: 1

   * - path
     - run 8, setup SS
     - trial C, setup SS
     - trial C, hold FF
   * - ``scan_in[4]`` to ``u_cluster_2/scan_in[0]``
     - -14.4
     - +581.0 (from ``scan_head_4``)
     - +214.6
   * - ``scan_in[10]`` to ``u_lsu/scan_in[2]``
     - -52.8
     - +508.3 (from ``scan_head_10``)
     - +252.1
   * - ``scan_in[4]`` and ``scan_in[10]`` to their heads
     - none
     - +245.3 and +176.0
     - +62.4 and +53.0

The shift test passed on trial C's global-route netlist, written from its
``5_1_grt`` database by tests/scan/write_netlist.tcl, with the final
netlists of partition run 10 and the report above (scripts/scan_shift.tcl
by hand, since the make target reads build/array; 14 minutes):

.. code-block:: text

   SCAN chain 0 expected 2409 measured 2409 bits 201 mismatches 0 unknown 0 ok
   SCAN chain 8 expected 2408 measured 2408 bits 202 mismatches 0 unknown 0 ok
   scan_shift: spa_array, 11 chains, 26496 flops, balance ok 0.0%
   scan_shift: PASS

Chains 1 to 7 read as chain 0, and 9 and 10 as chain 8. The same netlists
with run 8's report, which has no heads, fail on every chain and on the
flop count::

    SCAN chain 0 expected 2408 measured 2409 bits 201 mismatches 113 unknown 1 FAIL
    scan_shift: FAIL chains hold 26485 flops, the netlist has 26496
    scan_shift: FAIL 11 of 11 chains

Re-order by clock leaf, partition run 11
----------------------------------------

We ran the flow's clock tree stage (``do-cts``, one thread) twice on copies
of the ``3_place`` databases of run 11 of each partition: once with the
post-tree hook as it stood, and once with a copy of the hook that sources
flow/scripts/scan_restitch.tcl just before its ``CONSTRAINTS AFTER THE
TREE`` section. Hold cells are the cells named ``holdN``. A hold cell ends
on SI when every load that it reaches through other hold cells is an SI
pin.

.. list-table::
   :header-rows: 1

   * - figure
     - ``spa_lsu`` as is
     - ``spa_lsu`` re-ordered
     - ``spa_cluster`` as is
     - ``spa_cluster`` re-ordered
   * - leaf changes along the chains
     - 5,179
     - 798
     - 3,470
     - 516
   * - chain wire (um)
     - 8,964
     - 23,447
     - 7,219
     - 12,251
   * - hold endpoints before repair
     - 6,112
     - 2,388
     - 3,525
     - 1,173
   * - hold cells
     - 5,961
     - 2,185
     - 3,294
     - 956
   * - hold cell area (um2, share of cell area)
     - 608.3 (12.2%)
     - 222.9 (4.8%)
     - 336.2 (7.5%)
     - 97.5 (2.3%)
   * - area added by hold repair (repair log)
     - +13.4%
     - +7.0%
     - +5.7%
     - +2.6%
   * - hold cells that end on SI
     - 3,481
     - 481
     - 2,316
     - 329
   * - worst hold slack at the end of the hook (ps)
     - -13.5
     - -16.4
     - -18.8
     - -18.6
   * - worst setup slack at the end of the hook (ps)
     - -55.3
     - -27.9
     - -8.3
     - -8.3

Every SI pin still behind a hold cell after the re-order sat on a leaf
change or on the link from ``scan_in``. None of the links within one leaf
needed a hold cell. The worst hold endpoint of the load-store unit was in
both runs the first flop of chain 2, fed from ``scan_in[2]``, which the
order cannot help. In the cluster it was ``rst_n_q``, a functional path.

The chains cost more wire, 2.6 times as much in the load-store unit and
1.7 times in the cluster. A leaf net of about eight flops spans 17 um
(median half-perimeter in the load-store unit), because the flops of one
gated entry lie along the bit columns of its datapath, while the stitcher's
serpentine takes about 1.4 um a link.

We also tried a version that ordered the leaf groups by their clock arrival
at the fast corner as well, so that a link steps to an earlier leaf where it
can. In the load-store unit it left 21 links that step to a leaf more than
10 ps later (306 in the stitched order), but the hold cells fell only from
2,185 to 2,171. The arrival order mattered little here, so the simpler
order was kept.

No link in these databases carried a buffer. On a copy with one buffer put
on a link in mid-chain and one on the link from ``scan_in[0]``, the first
was removed and the second kept, feeding the new first flop.

The shift test passed on netlists written from both re-ordered databases
after hold repair, with the chain reports of the placement::

    SCAN chain 0 expected 2070 measured 2070 bits 211 mismatches 0 unknown 0 ok
    SCAN chain 1 expected 2080 measured 2080 bits 201 mismatches 0 unknown 0 ok
    SCAN chain 2 expected 2079 measured 2079 bits 202 mismatches 0 unknown 0 ok
    scan_shift: spa_lsu, 3 chains, 6229 flops, balance ok 0.5%
    scan_shift: PASS
    SCAN chain 0 expected 2136 measured 2136 bits 201 mismatches 0 unknown 0 ok
    SCAN chain 1 expected 2122 measured 2122 bits 215 mismatches 0 unknown 0 ok
    scan_shift: spa_cluster, 2 chains, 4258 flops, balance ok 0.7%
    scan_shift: PASS

We then ran the flow's global routing stage (``do-5_1_grt``, one thread)
on the re-ordered load-store database and compared it with the same stage
of run 11, which had the tree as is:

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - re-ordered
   * - routed nets
     - 31,489
     - 28,089
   * - global route wire (um)
     - 212,058
     - 212,752
   * - usage, overflow
     - 27.5%, 0
     - 28.3%, 0
   * - extra router iterations to clear overflow
     - 15
     - 12
   * - slew violations repaired after global routing
     - 85 nets
     - 82 nets
   * - worst setup and hold slack at the end of the stage (ps)
     - -20.2, -112.4
     - +0.2, -105.4

The longer chains were offset by the hold cells that they saved, and the
slew repair after global routing found no more long nets than before. We
did not look up the endpoints of the hold miss at the end of the stage in
either run.

The trial did not route the re-ordered cluster globally, route either
copy in detail, time the ``shift`` mode or run sign-off. The re-order is in
the flow from run 12 of both partitions on (runs/cluster/route.rst,
runs/lsu/route.rst).

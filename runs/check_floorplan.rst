Floorplan check on a damaged database
=====================================

The floorplan check (scripts/check_floorplan.tcl, ``make cluster-check``)
holds a placed partition and the flow's settings to the floorplan and scan
targets. To see it fail, we ran it once on a copy of the placed cluster
database with four faults put in by hand, and with the flow's top routing
layer raised on the command line:

- bank 2 turned to MY, so its pins face east
- the ``clk`` pin moved from the middle of the west edge to the north edge
- one scan flop's SE pin disconnected from the ``scan_en`` tree
- ``MAX_ROUTING_LAYER=M7`` on make's command line

The faults were made by an openroad script on
build/cluster/results/asap7/cluster/base/3_place.odb (``setOrient MY`` on the
bank, ``dbBox_destroy`` and ``dbBox_create`` on the clock pin at
x = 50 um on the north edge, ``disconnect`` on the SE pin), written to a
scratch file and given to the check with ``CHECK_ODB``. The database was the
second cluster placement (bank columns both flush with the north edge).

Result
------

The check exited with status 1 and printed these lines among the passes:

.. code-block:: text

   FAIL macro_orientation      u_srf/g_bank\[2\].u_bank/u_ram MY
   FAIL pins                   332 signal pins, 2 misplaced {clk on M4 off the left edge} {clk 72.88 um from the middle of its edge}
   FAIL routing_layers         flow routes M2 to M7 (top layer M5)
   FAIL scan_flops             5154 scan flops, 0 other flops or latches, 1 SE pins not driven from scan_en
   check_floorplan cluster: FAIL (4) on /tmp/flowx/bad_cluster.odb

All four faults were caught. The same check on the undamaged database passed.

The keep-out item did not fail there. Turning bank 2 about its origin moved it
west into the channel, where its east pins still faced 10 um of open core. A
second damaged copy, of the third cluster placement (staggered columns), had
bank 2 moved 15 um west, so that its pins faced the inner column's back
across 5 um. The check exited with status 1:

.. code-block:: text

   FAIL macro_keepout          u_srf/g_bank\[2\].u_bank/u_ram pins face west
   check_floorplan cluster: FAIL (1) on /tmp/flowx/bad_cluster2.odb

Weaknesses
----------

- In the second copy the moved bank still shared 1.7 um of edge with bank 3
  below it, so the edge item counted it as flush through that bank. A macro
  that touches a flush macro only at a short stretch passes that item.
- The utilization and row items were not driven to fail.
- Scan chains are not checked, because the flow does not stitch them yet.

Scan chains and the top
-----------------------

The check now walks every scan chain from its ``scan_in`` port to its
``scan_out`` port and asks for every scan flop on exactly one chain and the
lengths within 10%. On the cluster's run 5 database it passed with two chains
of 2,127 to 2,131 flops, and on the load-store unit's with three of 2,068 to
2,081. On the cluster's ``3_2_place_iop`` database of the same run, before
the stitching hook, it failed:

.. code-block:: text

   FAIL scan_chains            2 chains of 0 to 0 flops, 0 of 4258 scan flops chained {chain 0: 0 next elements after 0 flops} {chain 1: 0 next elements after 0 flops}
   check_floorplan cluster: FAIL (1) on build/cluster/results/asap7/cluster/base/3_2_place_iop.odb

The top has a check of its own (scripts/check_top_floorplan.tcl,
``make array-topcheck``): the die's 4:3 with the long side north to south,
the channels between partitions, the partitions' orientations, the pin
edges and the routing layers. It passed on the top's run 5 database. A copy
of that database with ``u_cluster_2`` moved 4 um south and ``u_cluster_1``
mirrored in place, checked with ``MAX_ROUTING_LAYER=M8`` on make's command
line, failed:

.. code-block:: text

   FAIL channels               5 channels, widest 10.53 um (at most 12 um) {u_cluster_0 u_cluster_1 overlap} {u_cluster_0 u_cluster_2 14.26000000000002} {u_cluster_1 u_cluster_2 14.26000000000002}
   FAIL routing_layers         flow routes M2 to M8 (top layer M7)
   check_top_floorplan: FAIL (2) on a scratch copy (bad_top.odb)

Mirroring in place moved ``u_cluster_1`` west of the centre line, where MY
is the wanted orientation, so the orientation item passed and the overlap
was caught as a channel fault instead.

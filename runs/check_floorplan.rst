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

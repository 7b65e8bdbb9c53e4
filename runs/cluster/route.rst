Cluster clock tree and routing
==============================

These runs take the cluster from its placement through the clock tree,
global and detailed routing, fill and GDS. Run 5 is the placement they
start from (placed.rst). Every run used ``make cluster-final`` with six
threads.

.. list-table::
   :header-rows: 1

   * - run
     - started from
     - change
     - outcome
   * - 6
     - run 5 placement
     - own leaf buffer beside each SRAM clock pin
     - global route failed, overflow 189
   * - 7
     - floorplan
     - inner bank column centred, placement blockage in the channel
     - detailed placement failed (DPL-0033)
   * - 8
     - synthesis
     - rows cut from the channel instead, scan ports free in the flow
     - stopped during placement for the budget change of run 9
   * - 9
     - synthesis
     - spine ports 450 ps inside (design review R3-3)
     - stopped in global routing, hold repair stalled
   * - 10
     - run 9 clock tree
     - own repair after global routing, setup only
     - see below

Run 6: congestion over the banks
--------------------------------

The tree step finished, and global routing then stopped:

.. code-block:: text

   M2              286783         92128           32.12%             1 /  0 / 120
   M4              299243         62243           20.80%             1 /  0 / 63
   M5              288296         49477           17.16%             0 /  1 / 6
   Total          1256393        372969           29.69%             2 /  1 / 189
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell had zero capacity, over the inner bank column
(x 40 to 70 um, y 90 to 140 um), where M2 and M4 are blocked and no other
horizontal layer is free. The inner column stood flush with the north edge,
so the channel between the columns and the corner above the outer column
formed a pocket with one 20 um mouth at its south end. The placer had put
SRF logic there, and hold buffers and scan links from it ran straight
across the bank (``hold4025`` at x 43.6 um to a scan flop at x 65 um, for
example). At placement the same floorplan had routed without overflow.

The inner column now stands in the middle of the core height, so the
channel opens at both ends, and its rows are cut where the columns face
each other.

Run 7: placement blockage
-------------------------

A placement blockage over the facing part of the channel left the end caps
of the channel's rows under it. Detailed placement failed its own check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (422).
   [ERROR DPL-0033] detailed placement checks failed.

The blockage was replaced by a row halo of 10 um (``MACRO_ROWS_HALO_X``),
half the channel, so the tap cell step never makes those rows.

Run 9: hold repair after the tree and after global routing
---------------------------------------------------------

With the spine ports' new budget, the tree step found no setup violation
and took hold from -82.5 ps to -8.3 ps, adding 5.5% of area. Setup then
read -47.1 ps on input ports, where hold repair had put chains of
HB4xp67 cells: about 40 ps each at FF and 110 to 130 ps at SS. The flow's
repair after global routing removed 125 of those buffers to mend setup,
and its hold repair then stalled at the same figure for over 25 minutes:

.. code-block:: text

   330 |       5 |     356 |            0 |    +0.8% | -48.259 | -502.370 | u_srf/g_bank[3].u_bank/u_ram/wd_in[41]

Bank 3's clock pin hangs on a buffer 38 um from its leaf, and its data
inputs need about 50 ps of hold at every corner. We stopped the run.

Run 10 keeps the tree step's result and replaces the flow's repair after
global routing by our own hook (flow/scripts/grt_repair.tcl), which mends
setup without removing buffers and leaves hold as the tree step left it. A
first attempt with a bounded hold repair (``-max_iterations 150``) was not
bounded and was stopped after 14 minutes.

Run 10
------

Run 10 starts from run 9's clock tree. After global routing (overflow 0),
the hook's setup repair resized 131 cells and removed none:

.. code-block:: text

   final |       0 |     131 |        0 |      0 |     0 |    +0.0% |   28.830 |   -25502.8 |        0.0 |      0 | uop_q\[50\]$_DFF_P_/D
   worst slack max 28.83
   worst slack min -61.57

Detailed routing took the router's violations from 11,719 after its first
pass to 4 after the sixth, and was still running when this pass was
landed, so the final stage (supply connections, the SLVT swap, fill,
extraction and GDS) and the partition's sign-off run are not done. The hold
figure above, read with global-route parasitics, is the open problem: bank
3's data inputs and the input ports need repair on the routed database.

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

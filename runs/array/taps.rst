Tap report, top run 12
======================

``make array-tap-report`` (scripts/tap_report.tcl) on the final database of
top run 12 (after its routed-database ECO), built on partition runs 13 with
their ECO, one session a corner. Both corners pass: the partition taps are
within 11.8 ps at SS and the spine taps' estimated mean sink arrival within
4.4 ps of the partitions' mean. The H-tree stays on M6 and M7; what the
report counts on M1 to M5 (13 to 14 um a layer over 9 nets) is the via
stacks at the tree's pins, one routing cell each. In top runs 9 and 10 the
global router had left 135 to 148 um of ``clk_centre`` on M4 and M5; in
this run's global route and in a global route of a tree database alone
(the top built to its tree on the partitions' tree databases in a
scratch folder, then ``global_route`` after flow/scripts/grt_pre.tcl) that
net lies on M6 (45 um) and M7 (195 to 196 um). Why runs 9 and 10 routed it
otherwise was not found.

The arrivals use placement parasitics with the clock wires on M6, and flat
timing (runs/flat_timing.rst) is the measure of insertion and skew: at SS
it reads the spine tap 29.7 ps from the partitions' mean, over its 25 ps,
where this estimate reads 3.1 ps.

corner slow
-----------

.. code-block:: text

   Tap arrivals, corner slow, database 6_final.odb
   Propagated clock, placement parasitics with clock wires on M6, no derating, rising edge, ps.

   partition      tap                             at clk     slew  tree min  tree max  reg mean
   u_cluster_0    u_taps/u_tap_cluster_0/u_icg     254.5     48.3     169.3     253.0     465.6
   u_cluster_1    u_taps/u_tap_cluster_1/u_icg     254.0     47.6     169.3     253.0     465.2
   u_cluster_2    u_taps/u_tap_cluster_2/u_icg     265.8     48.3     169.3     253.0     476.9
   u_cluster_3    u_taps/u_tap_cluster_3/u_icg     265.6     47.6     169.3     253.0     476.7
   u_lsu          u_taps/u_tap_lsu/u_icg           257.5     38.8     181.4     306.2     501.4

   partition taps: spread 11.8 ps (limit 25.0)
   partition registers: mean arrival 477.2 ps (tap plus the view's mid tree)

   spine tap                     sinks    output     first      mean      last mean-part
   u_taps/u_tap_host/u_buf         660     189.8     435.2     481.6     509.5      +4.4
   u_taps/u_tap_spine/u_buf       2592     198.4     419.4     474.1     505.8      -3.1

   estimate from the views: insertion 563.8 ps, skew 144.4 ps (flat timing is the measure)
   H-tree guides on 9 nets: M1 13 um, M2 14 um, M3 14 um, M4 14 um, M5 14 um, M6 240 um, M7 379 um
   PASS tap arrivals at slow

corner fast
-----------

.. code-block:: text

   Tap arrivals, corner fast, database 6_final.odb
   Propagated clock, placement parasitics with clock wires on M6, no derating, rising edge, ps.

   partition      tap                             at clk     slew  tree min  tree max  reg mean
   u_cluster_0    u_taps/u_tap_cluster_0/u_icg     158.4     23.0     115.7     164.9     298.7
   u_cluster_1    u_taps/u_tap_cluster_1/u_icg     158.0     22.5     115.7     164.9     298.3
   u_cluster_2    u_taps/u_tap_cluster_2/u_icg     168.3     23.0     115.7     164.9     308.6
   u_cluster_3    u_taps/u_tap_cluster_3/u_icg     168.1     22.5     115.7     164.9     308.4
   u_lsu          u_taps/u_tap_lsu/u_icg           165.7     19.1     117.5     208.6     328.8

   partition taps: spread 10.3 ps (limit 25.0)
   partition registers: mean arrival 308.5 ps (tap plus the view's mid tree)

   spine tap                     sinks    output     first      mean      last mean-part
   u_taps/u_tap_host/u_buf         660     123.8     272.6     303.0     327.3      -5.5
   u_taps/u_tap_spine/u_buf       2592     131.6     269.6     306.9     334.7      -1.7

   estimate from the views: insertion 374.3 ps, skew 104.7 ps (flat timing is the measure)
   H-tree guides on 9 nets: M1 13 um, M2 14 um, M3 14 um, M4 14 um, M5 14 um, M6 240 um, M7 379 um
   PASS tap arrivals at fast

Tap report, top run 10
======================

``make array-tap-report`` (scripts/tap_report.tcl) on the final database of
top run 10, one session a corner. Both sessions fail the report's own rule
that the H-tree stays on M6 and M7: the global router left parts of
``clk_centre`` on M4 and M5, 135 um on M5 in all (148 um in run 9). A global
route of run 9's tree database on its own, without the repairs after it,
put 142 um of ``clk_centre`` on M5 as well, while the trunk and the branch
nets stayed on M6 and M7, so the router itself leaves this one net off the
clock layers. The cause is not found yet. At SS the report's estimate also
puts the host tap 25.3 ps above the partitions' mean, over its 25 ps. The
arrivals use placement parasitics with the clock wires on M6, and flat
timing (runs/flat_timing.rst) is the measure of insertion and skew: it reads
the host tap 10.4 ps and the spine tap 13.3 ps above the partitions' mean at
SS, and the partition taps within 6.1 ps.

corner slow
-----------

.. code-block:: text

   Tap arrivals, corner slow, database 6_final.odb
   Propagated clock, placement parasitics with clock wires on M6, no derating, rising edge, ps.

   partition      tap                             at clk     slew  tree min  tree max  reg mean
   u_cluster_0    u_taps/u_tap_cluster_0/u_icg     254.4     44.7     173.2     301.9     491.9
   u_cluster_1    u_taps/u_tap_cluster_1/u_icg     254.1     44.1     173.2     301.9     491.6
   u_cluster_2    u_taps/u_tap_cluster_2/u_icg     265.4     44.7     173.2     301.9     502.9
   u_cluster_3    u_taps/u_tap_cluster_3/u_icg     265.0     43.9     173.2     301.9     502.5
   u_lsu          u_taps/u_tap_lsu/u_icg           260.2     41.8     198.5     347.9     533.4

   partition taps: spread 11.3 ps (limit 25.0)
   partition registers: mean arrival 504.5 ps (tap plus the view's mid tree)

   spine tap                     sinks    output     first      mean      last mean-part
   u_taps/u_tap_host/u_buf         660     192.1     490.0     529.8     578.1     +25.3
   u_taps/u_tap_spine/u_buf       2595     199.3     464.8     513.4     537.1      +9.0

   estimate from the views: insertion 608.1 ps, skew 180.8 ps (flat timing is the measure)
   H-tree guides on 9 nets: M1 13 um, M2 14 um, M3 14 um, M4 43 um, M5 135 um, M6 214 um, M7 261 um
   H-tree wire off M6 and M7: clk_centre 4.0 um on M4
   H-tree wire off M6 and M7: clk_centre 1.1 um on M4
   H-tree wire off M6 and M7: clk_centre 44.5 um on M5
   H-tree wire off M6 and M7: clk_centre 2.3 um on M5
   H-tree wire off M6 and M7: clk_centre 5.7 um on M4
   H-tree wire off M6 and M7: clk_centre 14.8 um on M5
   H-tree wire off M6 and M7: clk_centre 14.8 um on M4
   H-tree wire off M6 and M7: clk_centre 60.4 um on M5
   FAIL tap arrivals at slow: u_taps/u_tap_host/u_buf mean sink arrival +25.3 ps from the partition registers, 8 H-tree guides off M6 and M7

corner fast
-----------

.. code-block:: text

   Tap arrivals, corner fast, database 6_final.odb
   Propagated clock, placement parasitics with clock wires on M6, no derating, rising edge, ps.

   partition      tap                             at clk     slew  tree min  tree max  reg mean
   u_cluster_0    u_taps/u_tap_cluster_0/u_icg     158.9     21.7     111.3     217.5     323.3
   u_cluster_1    u_taps/u_tap_cluster_1/u_icg     158.7     21.3     111.3     217.5     323.1
   u_cluster_2    u_taps/u_tap_cluster_2/u_icg     168.6     21.7     111.3     217.5     333.0
   u_cluster_3    u_taps/u_tap_cluster_3/u_icg     168.3     21.2     111.3     217.5     332.7
   u_lsu          u_taps/u_tap_lsu/u_icg           167.3     20.4     126.1     248.5     354.6

   partition taps: spread 9.9 ps (limit 25.0)
   partition registers: mean arrival 333.3 ps (tap plus the view's mid tree)

   spine tap                     sinks    output     first      mean      last mean-part
   u_taps/u_tap_host/u_buf         660     125.8     304.5     330.6     374.2      -2.7
   u_taps/u_tap_spine/u_buf       2595     132.2     294.9     328.9     351.3      -4.5

   estimate from the views: insertion 415.8 ps, skew 145.9 ps (flat timing is the measure)
   H-tree guides on 9 nets: M1 13 um, M2 14 um, M3 14 um, M4 43 um, M5 135 um, M6 214 um, M7 261 um
   H-tree wire off M6 and M7: clk_centre 4.0 um on M4
   H-tree wire off M6 and M7: clk_centre 1.1 um on M4
   H-tree wire off M6 and M7: clk_centre 44.5 um on M5
   H-tree wire off M6 and M7: clk_centre 2.3 um on M5
   H-tree wire off M6 and M7: clk_centre 5.7 um on M4
   H-tree wire off M6 and M7: clk_centre 14.8 um on M5
   H-tree wire off M6 and M7: clk_centre 14.8 um on M4
   H-tree wire off M6 and M7: clk_centre 60.4 um on M5
   FAIL tap arrivals at fast: 8 H-tree guides off M6 and M7

Tap report, top run 9
=====================

``make array-tap-report`` (scripts/tap_report.tcl) on the final database of
top run 9, one session a corner. Both sessions fail the report's own rule
that the H-tree stays on M6 and M7: the global router left parts of
``clk_centre`` and one stub of ``clk_host`` on M4 and M5, 148 um on M5 in
all. The arrivals use placement parasitics with the clock wires on M6; flat
timing (runs/flat_timing.rst) is the measure of insertion and skew.

corner slow
-----------

.. code-block:: text

   Tap arrivals, corner slow, database 6_final.odb
   Propagated clock, placement parasitics with clock wires on M6, no derating, rising edge, ps.

   partition      tap                             at clk     slew  tree min  tree max  reg mean
   u_cluster_0    u_taps/u_tap_cluster_0/u_icg     254.1     44.7     173.2     301.9     491.6
   u_cluster_1    u_taps/u_tap_cluster_1/u_icg     254.0     44.1     173.2     301.9     491.5
   u_cluster_2    u_taps/u_tap_cluster_2/u_icg     265.3     44.7     173.2     301.9     502.8
   u_cluster_3    u_taps/u_tap_cluster_3/u_icg     264.9     43.9     173.2     301.9     502.4
   u_lsu          u_taps/u_tap_lsu/u_icg           260.1     41.8     198.5     347.9     533.3

   partition taps: spread 11.3 ps (limit 25.0)
   partition registers: mean arrival 504.3 ps (tap plus the view's mid tree)

   spine tap                     sinks    output     first      mean      last mean-part
   u_taps/u_tap_host/u_buf         661     191.6     461.5     525.8     593.0     +21.4
   u_taps/u_tap_spine/u_buf       2592     199.2     469.7     517.9     539.0     +13.5

   estimate from the views: insertion 608.0 ps, skew 180.9 ps (flat timing is the measure)
   H-tree guides on 9 nets: M1 13 um, M2 14 um, M3 14 um, M4 40 um, M5 148 um, M6 215 um, M7 249 um
   H-tree wire off M6 and M7: clk_centre 3.4 um on M4
   H-tree wire off M6 and M7: clk_centre 2.3 um on M4
   H-tree wire off M6 and M7: clk_centre 45.0 um on M5
   H-tree wire off M6 and M7: clk_centre 16.5 um on M4
   H-tree wire off M6 and M7: clk_centre 1.7 um on M5
   H-tree wire off M6 and M7: clk_centre 30.2 um on M5
   H-tree wire off M6 and M7: clk_centre 57.6 um on M5
   H-tree wire off M6 and M7: clk_host 2.3 um on M4
   FAIL tap arrivals at slow: 8 H-tree guides off M6 and M7

corner fast
-----------

.. code-block:: text

   Tap arrivals, corner fast, database 6_final.odb
   Propagated clock, placement parasitics with clock wires on M6, no derating, rising edge, ps.

   partition      tap                             at clk     slew  tree min  tree max  reg mean
   u_cluster_0    u_taps/u_tap_cluster_0/u_icg     158.7     21.7     111.3     217.5     323.1
   u_cluster_1    u_taps/u_tap_cluster_1/u_icg     158.6     21.3     111.3     217.5     322.9
   u_cluster_2    u_taps/u_tap_cluster_2/u_icg     168.6     21.7     111.3     217.5     333.0
   u_cluster_3    u_taps/u_tap_cluster_3/u_icg     168.3     21.2     111.3     217.5     332.7
   u_lsu          u_taps/u_tap_lsu/u_icg           167.3     20.4     126.1     248.5     354.6

   partition taps: spread 10.0 ps (limit 25.0)
   partition registers: mean arrival 333.3 ps (tap plus the view's mid tree)

   spine tap                     sinks    output     first      mean      last mean-part
   u_taps/u_tap_host/u_buf         661     125.3     286.5     335.5     395.7      +2.2
   u_taps/u_tap_spine/u_buf       2592     132.2     299.8     332.4     352.2      -0.9

   estimate from the views: insertion 415.8 ps, skew 146.0 ps (flat timing is the measure)
   H-tree guides on 9 nets: M1 13 um, M2 14 um, M3 14 um, M4 40 um, M5 148 um, M6 215 um, M7 249 um
   H-tree wire off M6 and M7: clk_centre 3.4 um on M4
   H-tree wire off M6 and M7: clk_centre 2.3 um on M4
   H-tree wire off M6 and M7: clk_centre 45.0 um on M5
   H-tree wire off M6 and M7: clk_centre 16.5 um on M4
   H-tree wire off M6 and M7: clk_centre 1.7 um on M5
   H-tree wire off M6 and M7: clk_centre 30.2 um on M5
   H-tree wire off M6 and M7: clk_centre 57.6 um on M5
   H-tree wire off M6 and M7: clk_host 2.3 um on M4
   FAIL tap arrivals at fast: 8 H-tree guides off M6 and M7

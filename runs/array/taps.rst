Tap report, top run 13 with the clock ECO
=========================================

``make array-tap-report`` (scripts/tap_report.tcl) on the final database of
top run 13 after its clock ECO and hold ECO, built on partition runs 13 with
their ECOs, one session a corner. Both corners fail, on the H-tree's layers
alone: the global router left 148 um of ``clk_centre`` on M4 and M5, as in
top runs 9 and 10, where run 12 had that net on M6 and M7 only
(runs/array/route.rst, Run 13). The rest of the H-tree is on M6 and M7, and what the
report counts on M1 to M3 (13 to 14 um a layer over 9 nets) is the via
stacks at the tree's pins. The partition taps are within 17.2 ps at SS and
10.0 ps at FF.

The arrivals use placement parasitics with the clock wires on M6, which read
the spine tap's tree about 17 ps slower than extracted, and the partitions'
registers at their mean latency. Flat timing is the measure of insertion,
skew and the spine taps, and passes all of them at both corners
(runs/flat_timing.rst).

corner slow
-----------

.. code-block:: text

   Tap arrivals, corner slow, database 6_final.odb
   Propagated clock, placement parasitics with clock wires on M6, no derating, rising edge, ps.

   partition      tap                             at clk     slew  tree min  tree max  reg mean
   u_cluster_0    u_taps/u_tap_cluster_0/u_icg     254.5     48.3     169.3     253.0     471.8
   u_cluster_1    u_taps/u_tap_cluster_1/u_icg     263.7     47.6     169.3     253.0     481.1
   u_cluster_2    u_taps/u_tap_cluster_2/u_icg     265.8     48.3     169.3     253.0     483.2
   u_cluster_3    u_taps/u_tap_cluster_3/u_icg     265.6     47.6     169.3     253.0     482.9
   u_lsu          u_taps/u_tap_lsu/u_icg           248.6     31.7     181.4     276.2     483.5

   partition taps: spread 17.2 ps (limit 25.0)
   partition registers: mean arrival 480.8 ps over 23261 registers (tap plus each partition's mean register latency)

   spine tap                     sinks    output     first      mean      last mean-part
   u_taps/u_tap_host/u_buf         661     189.8     428.7     476.2     525.2      -4.6
   u_taps/u_tap_spine/u_buf       2592     198.6     450.3     500.1     539.6     +19.3

   estimate from the views: insertion 539.6 ps, skew 115.8 ps (flat timing is the measure)
   H-tree guides on 9 nets: M1 13 um, M2 14 um, M3 14 um, M4 44 um, M5 135 um, M6 209 um, M7 256 um
   H-tree wire off M6 and M7: clk_centre 5.1 um on M4
   H-tree wire off M6 and M7: clk_centre 1.7 um on M4
   H-tree wire off M6 and M7: clk_centre 45.0 um on M5
   H-tree wire off M6 and M7: clk_centre 1.1 um on M4
   H-tree wire off M6 and M7: clk_centre 1.7 um on M5
   H-tree wire off M6 and M7: clk_centre 18.8 um on M4
   H-tree wire off M6 and M7: clk_centre 22.8 um on M5
   H-tree wire off M6 and M7: clk_centre 51.9 um on M5
   FAIL tap arrivals at slow: 8 H-tree guides off M6 and M7

corner fast
-----------

.. code-block:: text

   Tap arrivals, corner fast, database 6_final.odb
   Propagated clock, placement parasitics with clock wires on M6, no derating, rising edge, ps.

   partition      tap                             at clk     slew  tree min  tree max  reg mean
   u_cluster_0    u_taps/u_tap_cluster_0/u_icg     158.4     23.0     115.7     164.9     299.8
   u_cluster_1    u_taps/u_tap_cluster_1/u_icg     161.4     22.5     115.7     164.9     302.9
   u_cluster_2    u_taps/u_tap_cluster_2/u_icg     168.4     23.0     115.7     164.9     309.8
   u_cluster_3    u_taps/u_tap_cluster_3/u_icg     168.1     22.5     115.7     164.9     309.6
   u_lsu          u_taps/u_tap_lsu/u_icg           162.8     17.1     117.5     197.4     312.2

   partition taps: spread 10.0 ps (limit 25.0)
   partition registers: mean arrival 307.3 ps over 23261 registers (tap plus each partition's mean register latency)

   spine tap                     sinks    output     first      mean      last mean-part
   u_taps/u_tap_host/u_buf         661     123.7     269.1     301.5     347.2      -5.8
   u_taps/u_tap_spine/u_buf       2592     131.7     287.0     322.9     359.3     +15.6

   estimate from the views: insertion 360.2 ps, skew 91.2 ps (flat timing is the measure)
   H-tree guides on 9 nets: M1 13 um, M2 14 um, M3 14 um, M4 44 um, M5 135 um, M6 209 um, M7 256 um
   H-tree wire off M6 and M7: clk_centre 5.1 um on M4
   H-tree wire off M6 and M7: clk_centre 1.7 um on M4
   H-tree wire off M6 and M7: clk_centre 45.0 um on M5
   H-tree wire off M6 and M7: clk_centre 1.1 um on M4
   H-tree wire off M6 and M7: clk_centre 1.7 um on M5
   H-tree wire off M6 and M7: clk_centre 18.8 um on M4
   H-tree wire off M6 and M7: clk_centre 22.8 um on M5
   H-tree wire off M6 and M7: clk_centre 51.9 um on M5
   FAIL tap arrivals at fast: 8 H-tree guides off M6 and M7

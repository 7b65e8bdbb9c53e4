Tap report, top run 14
======================

``make array-tap-report`` (scripts/tap_report.tcl) on the final database of
top run 14 after its clock ECO and hold ECO, built on partition runs 13 with
their ECOs, one session a corner. Both corners pass. Run 14 gives the
H-tree's nets the tree builder's non-default rule and puts the spine taps on
rows clear of the M6 straps (runs/array/route.rst, Run 14). The global
router now keeps every H-tree net on M6 and M7 (244 um and 381 um); what the
report counts on M1 to M5 (13 to 14 um a layer over 9 nets) is the via
stacks at the tree's pins, one routing cell each. In run 13, 148 um of
``clk_centre`` lay on M4 and M5 and both corners failed on it. The partition
taps are within 17.2 ps at SS and 6.9 ps at FF.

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
   u_cluster_0    u_taps/u_tap_cluster_0/u_icg     264.1     48.3     169.3     253.0     481.4
   u_cluster_1    u_taps/u_tap_cluster_1/u_icg     263.7     47.6     169.3     253.0     481.1
   u_cluster_2    u_taps/u_tap_cluster_2/u_icg     265.8     48.3     169.3     253.0     483.2
   u_cluster_3    u_taps/u_tap_cluster_3/u_icg     265.6     47.6     169.3     253.0     482.9
   u_lsu          u_taps/u_tap_lsu/u_icg           248.6     31.7     181.4     276.2     483.5

   partition taps: spread 17.2 ps (limit 25.0)
   partition registers: mean arrival 482.5 ps over 23261 registers (tap plus each partition's mean register latency)

   spine tap                     sinks    output     first      mean      last mean-part
   u_taps/u_tap_host/u_buf         661     189.7     429.0     476.6     525.5      -6.0
   u_taps/u_tap_spine/u_buf       2592     198.6     450.3     500.1     539.6     +17.5

   estimate from the views: insertion 539.6 ps, skew 110.5 ps (flat timing is the measure)
   H-tree guides on 9 nets: M1 13 um, M2 14 um, M3 14 um, M4 14 um, M5 14 um, M6 244 um, M7 381 um
   PASS tap arrivals at slow

corner fast
-----------

.. code-block:: text

   Tap arrivals, corner fast, database 6_final.odb
   Propagated clock, placement parasitics with clock wires on M6, no derating, rising edge, ps.

   partition      tap                             at clk     slew  tree min  tree max  reg mean
   u_cluster_0    u_taps/u_tap_cluster_0/u_icg     161.7     23.0     115.7     164.9     303.2
   u_cluster_1    u_taps/u_tap_cluster_1/u_icg     161.4     22.5     115.7     164.9     302.9
   u_cluster_2    u_taps/u_tap_cluster_2/u_icg     168.4     23.0     115.7     164.9     309.8
   u_cluster_3    u_taps/u_tap_cluster_3/u_icg     168.1     22.5     115.7     164.9     309.6
   u_lsu          u_taps/u_tap_lsu/u_icg           162.8     17.1     117.5     197.4     312.2

   partition taps: spread 6.9 ps (limit 25.0)
   partition registers: mean arrival 307.9 ps over 23261 registers (tap plus each partition's mean register latency)

   spine tap                     sinks    output     first      mean      last mean-part
   u_taps/u_tap_host/u_buf         661     123.7     269.3     301.8     347.5      -6.1
   u_taps/u_tap_spine/u_buf       2592     131.7     287.0     322.9     359.3     +15.0

   estimate from the views: insertion 360.3 ps, skew 90.9 ps (flat timing is the measure)
   H-tree guides on 9 nets: M1 13 um, M2 14 um, M3 14 um, M4 14 um, M5 14 um, M6 244 um, M7 381 um
   PASS tap arrivals at fast

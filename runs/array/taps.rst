Tap report, top run 12 with the clock ECO
=========================================

``make array-tap-report`` (scripts/tap_report.tcl) on the final database of
top run 12 after its clock ECO and hold ECO, built on partition runs 13 with
their ECO, one session a corner. Both corners pass: the partition taps are
within 11.8 ps at SS and 10.3 ps at FF. The H-tree stays on M6 and M7; what
the report counts on M1 to M5 (13 to 14 um a layer over 9 nets) is the via
stacks at the tree's pins, one routing cell each. In top runs 9 and 10 the
global router had left 135 to 148 um of ``clk_centre`` on M4 and M5; in
run 12 that net lies on M6 (45 um) and M7 (195 to 196 um). Why runs 9 and
10 routed it otherwise was not found.

The partitions' mean now counts each partition at its tap plus the mean
clock latency of its registers, weighted by register count (it was the
view's mid-range). The arrivals use placement parasitics with the clock
wires on M6, which read the spine tap's tree about 17 ps slower than
extracted: this estimate puts the spine tap's registers 17.0 ps after the
partitions at SS, where flat timing on the extracted parasitics reads
4.1 ps (runs/flat_timing.rst). Flat timing is the measure of insertion, skew
and the spine taps. Before the clock ECO the same report read the spine
tap 3.1 ps early at SS and flat timing 29.7 ps early.

corner slow
-----------

.. code-block:: text

   Tap arrivals, corner slow, database 6_final.odb
   Propagated clock, placement parasitics with clock wires on M6, no derating, rising edge, ps.

   partition      tap                             at clk     slew  tree min  tree max  reg mean
   u_cluster_0    u_taps/u_tap_cluster_0/u_icg     254.5     48.3     169.3     253.0     471.9
   u_cluster_1    u_taps/u_tap_cluster_1/u_icg     254.0     47.6     169.3     253.0     471.4
   u_cluster_2    u_taps/u_tap_cluster_2/u_icg     265.8     48.3     169.3     253.0     483.1
   u_cluster_3    u_taps/u_tap_cluster_3/u_icg     265.6     47.6     169.3     253.0     482.9
   u_lsu          u_taps/u_tap_lsu/u_icg           257.5     38.8     181.4     306.2     493.6

   partition taps: spread 11.8 ps (limit 25.0)
   partition registers: mean arrival 481.7 ps over 23261 registers (tap plus each partition's mean register latency)

   spine tap                     sinks    output     first      mean      last mean-part
   u_taps/u_tap_host/u_buf         660     189.8     435.2     481.6     509.5      -0.1
   u_taps/u_tap_spine/u_buf       2592     198.5     443.9     498.6     530.3     +17.0

   estimate from the views: insertion 563.8 ps, skew 140.5 ps (flat timing is the measure)
   H-tree guides on 9 nets: M1 13 um, M2 14 um, M3 14 um, M4 14 um, M5 14 um, M6 240 um, M7 379 um
   PASS tap arrivals at slow

corner fast
-----------

.. code-block:: text

   Tap arrivals, corner fast, database 6_final.odb
   Propagated clock, placement parasitics with clock wires on M6, no derating, rising edge, ps.

   partition      tap                             at clk     slew  tree min  tree max  reg mean
   u_cluster_0    u_taps/u_tap_cluster_0/u_icg     158.4     23.0     115.7     164.9     299.9
   u_cluster_1    u_taps/u_tap_cluster_1/u_icg     158.0     22.5     115.7     164.9     299.5
   u_cluster_2    u_taps/u_tap_cluster_2/u_icg     168.3     23.0     115.7     164.9     309.8
   u_cluster_3    u_taps/u_tap_cluster_3/u_icg     168.1     22.5     115.7     164.9     309.6
   u_lsu          u_taps/u_tap_lsu/u_icg           165.7     19.1     117.5     208.6     315.5

   partition taps: spread 10.3 ps (limit 25.0)
   partition registers: mean arrival 307.6 ps over 23261 registers (tap plus each partition's mean register latency)

   spine tap                     sinks    output     first      mean      last mean-part
   u_taps/u_tap_host/u_buf         660     123.8     272.6     303.0     327.3      -4.6
   u_taps/u_tap_spine/u_buf       2592     131.6     283.9     321.1     349.0     +13.6

   estimate from the views: insertion 374.3 ps, skew 101.7 ps (flat timing is the measure)
   H-tree guides on 9 nets: M1 13 um, M2 14 um, M3 14 um, M4 14 um, M5 14 um, M6 240 um, M7 379 um
   PASS tap arrivals at fast

Tap report, top run 14 and the changed top of release 1.4
==========================================================

Routed wire, changed top of release 1.4
---------------------------------------

``make array-eco-taps-slow array-eco-taps-fast`` on the changed top
(``ecohold/6_final.odb`` of ``make array-eco`` at commit ``2ac713d``, on the
release 1.3 databases of the build folder of runs/release.rst) passes at
both corners. The ECO's step ``htree`` routed ``clk_host`` and
``clk_spine`` across M6 (doc/eco.rst), and the check counts the ``clk``
port's drop from its M5 pin to ``htree_root/A`` as that port's via stack.
The arrivals are those of run 14 (partition taps within 17.2 ps at SS and
6.9 ps at FF; host tap -4.1 and -4.4 ps, spine tap +17.5 and +14.9 ps from
the partitions' mean). The wire is the same at both corners:

.. code-block:: text

   H-tree routed wire on 9 nets: clk, clk_north, clk_south, clk_lsu, clk_host, clk_spine, clk_centre, clk_trunk, clk_root
   layer     wire um  vias up
   M1          0.000       23
   M2          1.350       23
   M3          2.133       23
   M4          2.574       24
   M5          2.368       23
   M6        212.976       31
   M7        371.008        0
   H-tree below M6: 23 via stacks at pins, 8.425 um, longest 0.998 um (limit 1.0 um)
   H-tree port drop among the stacks: clk from port clk to htree_root/A, 0.330 um
   PASS array_eco tap_arrivals slow: PASS tap arrivals at slow
   PASS array_eco tap_arrivals fast: PASS tap arrivals at fast

``clk_host`` now climbs from ``htree_host/Y`` after 0.34 um on M4 to M5 at
x 114.252 um, crosses 1.2 um on M6 at y 277.136 um and drops at x 115.452
um to ``u_taps/u_tap_host/u_buf/A``; ``clk_spine`` crosses on M6 at y
178.704 um, under the VSS strap, with stacks of 0.38 and 0.47 um.

Routed wire, top run 14 rebuilt for release 1.4
-----------------------------------------------

The layer check now reads the routed wire of the H-tree nets (dbWire) in
place of the global router's guides (scripts/htree_layers.tcl). ``make
array-tap-report`` on the final database of top run 14, rebuilt from a
clean build folder with partitions run 13, fails at both corners on it. The
arrivals are as before (partition taps within 17.2 ps at SS and 6.9 ps at
FF). The wire is the same at both corners:

.. code-block:: text

   H-tree routed wire on 9 nets: clk, clk_north, clk_south, clk_lsu, clk_host, clk_spine, clk_centre, clk_trunk, clk_root
   layer     wire um  vias up
   M1          0.000       23
   M2          2.538       21
   M3          1.827       21
   M4          3.612       20
   M5          1.864       19
   M6        210.624       31
   M7        371.008        0
   H-tree below M6: 18 via stacks at pins, 6.703 um, longest 0.998 um (limit 1.0 um)
   H-tree off M6 and M7: clk 0.330 um below M6 joins pins clk, htree_root/A
   H-tree off M6 and M7: clk_host 1.620 um below M6 joins pins htree_host/Y, u_taps/u_tap_host/u_buf/A
     clk_host M4 1.476 um from (113.913, 277.116) to (115.389, 277.116)
   H-tree off M6 and M7: clk_spine 1.188 um below M6 joins pins htree_spine/Y, u_taps/u_tap_spine/u_buf/A
     clk_spine M2 0.960 um from (138.436, 179.163) to (139.396, 179.163)
   FAIL tap arrivals at slow: 3 H-tree faults off M6 and M7

The guides of run 14 were on M6 and M7 between these pins, but each of the
three pairs stands about 1.5 um apart, and the detailed router joined them
on M2 to M5. The older sections below measured guides and passed. With the
check as it now stands, the ``clk`` piece counts as the port's drop, and
the two hops stay in release 1.3's top (signoff/pending); the changed top
above routes them across M6.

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

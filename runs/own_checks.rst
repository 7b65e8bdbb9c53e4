Own checks on early runs
========================

The own checks' first figures, on partition run 10, load-store run 11 and
top runs 7 and 8, and on the placed and clock-tree databases before them.
Several failed there, and later runs changed the outlines and the flow
until every check passed. The current figures are in the own checks note (Own checks,
Results).

Routed runs
-----------

These figures came from the routed databases (``6_final.odb``) of the
runs named in the table. The own checks were run there with ``make
LEVEL-holdshare LEVEL-slvt LEVEL-util``, and the idle power with ``make
idle-power`` while the build held top run 7 and partition run 10.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - run
     - figure
     - limit
     - verdict
   * - hold-buffer share
     - cluster
     - 10
     - 8.60% (382.8 of 4,452.8 um2)
     - under 10%
     - pass
   * - hold-buffer share
     - lsu
     - 11
     - 14.54% (7,140 ``holdN`` cells, 725.8 of 4,992.5 um2)
     - under 10%
     - fail
   * - hold-buffer share
     - array
     - 8
     - 3.82%
     - under 10%
     - pass
   * - SLVT share
     - cluster
     - 10
     - 22.99%
     - at most 25%
     - pass
   * - SLVT share
     - lsu
     - 11
     - 21.75%
     - at most 25%
     - pass
   * - SLVT share
     - array
     - 8
     - 15.31%
     - at most 25%
     - pass
   * - utilization
     - cluster
     - 10
     - 53.48%
     - 51 to 53%
     - fail
   * - utilization
     - lsu
     - 11
     - 62.32%
     - 51 to 53%
     - fail
   * - idle power
     - all
     - top 7, partitions 10
     - 6.70% (7.372 of 109.993 mW)
     - at most 15%
     - pass

Idle power by level from that run, at TT:

.. list-table::
   :header-rows: 1

   * - level
     - full load (mW)
     - idle (mW)
     - idle / full
     - macros full / idle (mW)
   * - array (own cells)
     - 9.001
     - 6.694
     - 74.4%
     - 4.562 / 4.562
   * - cluster (four)
     - 89.279
     - 0.539
     - 0.6%
     - 36.771 / 2.062
   * - lsu
     - 11.713
     - 0.140
     - 1.2%
     - 17.732 / 0.516
   * - total
     - 109.993
     - 7.372
     - 6.7%
     - 59.065 / 7.140

Idle power is almost all the top's own registers on the two spine taps,
which never stop. In each partition only leakage is left. The two microcode
macros hang on the spine's tree and draw the same 4.562 mW idle as at full
load. The macro figures rest on the typical-only views of the kit's SRAM
macros and are estimates. The routed top, with its H-tree and spine trees,
reads 9.001 mW at full load and 6.694 mW idle, against 5.828 mW and
3.512 mW for its placement with the 60 ps stand-in slew below.

Before any level was routed
---------------------------

The first figures came from copies of the placed and clock-tree databases
of 2026-12-20 in ``build/checks/db/``, made with ``make <check>
CHECK_INPUT=...`` and, for idle power, ``make idle-power`` with
``POWER_INPUT_<level>`` set to the same copies. The hold shares of the
clock-tree databases of 21:05 (cluster) and 21:03 (load-store unit) equal
those of the routed run 10 of each.

.. list-table::
   :header-rows: 1

   * - database
     - hold share
     - SLVT share
     - utilization
   * - cluster placement, 17:23 (``cluster_3_place.odb``)
     - 0.00%
     - 32.43%
     - 48.33%
   * - cluster clock tree, 19:59 (``cluster_4_cts.odb``)
     - 7.64%
     - 28.14%
     - 53.06%
   * - cluster clock tree, 21:05 (``cluster_4_cts_2105.odb``)
     - 8.60%
     - 27.59%
     - 53.48%
   * - lsu placement, 20:16 (``lsu_3_place.odb``)
     - 0.00%
     - 29.21%
     - 50.00%
   * - lsu clock tree, 20:22 (``lsu_4_cts.odb``)
     - 10.68%
     - 23.35%
     - 60.11%
   * - lsu clock tree, 20:45 (``lsu_4_cts_2045.odb``)
     - 12.31%
     - 22.51%
     - 60.93%
   * - lsu clock tree, 21:03 (``lsu_4_cts_2103.odb``)
     - 13.38%
     - 22.08%
     - 61.63%
   * - array placement, 16:36 (``array_3_place.odb``)
     - 0.00%
     - 16.38%
     -

The idle ratio on the three latest of these was 4.02% (4.245 of
105.691 mW), and 4.10% with the cluster and load-store trees of 19:59 and
20:22. The SLVT share also failed on the synthesized netlists (cluster
38.73%, top 25.89%), so synthesis and repair both took too many SLVT cells.
The final stage's SLVT swap brought the cluster to 22.99% in run 10.
Between placement and the clock tree both partitions gained 8 to 12 points
of utilization, mostly in hold buffers, so outlines are taken from routed
databases.

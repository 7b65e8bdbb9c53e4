Cluster placement
=================

The cluster partition (``spa_cluster``) was taken through synthesis,
floorplan and detailed placement with the partition flow (flow/cluster/ and
flow/common.mk). Timing was read on the placed database with placement
parasitics, setup at the slow corner and hold at the fast corner, from
constraints/cluster_func.sdc. There is no clock tree yet, so clocks are ideal
and hold is not repaired. The commands are:

.. code-block:: text

   make cluster-synth cluster-outline
   make cluster-place
   make cluster-report cluster-check

``make cluster-report`` also draws placed.png in this folder with
flow/scripts/layout_image.py (klayout -zz). The picture is generated and
is committed beside its generator.

Outline
-------

The outline comes from ``make cluster-outline`` on the synthesis with
``LRF_DEPTH`` at 4 (26,919 cells, macros included). The core is sized for
1.2 times the synthesized cell area at 52% utilization, and the 1 : 1.4
ratio (width to height) holds for the die.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells (synthesized, LEF area)
     - 26,915 cells, 3,540.3 um2
   * - SRAM macros
     - 4 x fakeram_256x64, 2,809.0 um2
   * - required core
     - (3,540.3 x 1.2 + 2,809.0) / 0.52 = 13,571.8 um2
   * - die
     - 100.656 x 140.940 um (height over width 1.4002)
   * - core (1.08 um margin)
     - 98.496 x 138.780 um = 13,669.3 um2

The four SRF banks stand against the east edge in two columns with their pins
facing west. The inner column is flush with the north edge and the outer one
with the south edge, 20 um apart. All 332 signal pins are on the west (spine)
edge on M4, with ``clk`` at the middle of the edge.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - synthesized cells
     - die (um)
     - utilization
     - WNS at SS (ps)
     - TNS at SS (ns)
     - hold WNS at FF (ps)
     - global route overflow
   * - 1
     - first pass
     - 29,819
     - 104.058 x 145.800
     - 49%
     - -214.4
     - -766.1
     - -34.2
     - 1,530
   * - 2
     - ``scan_en`` gets the whole cycle in the flow
     - 26,919
     - 104.058 x 145.800
     - 45%
     - +97.4
     - 0
     - -40.5
     - 1,560
   * - 3
     - bank columns staggered, 10% derate on the macros
     - 26,919
     - 104.058 x 145.800
     - 45%
     - +98.5
     - 0
     - -34.2
     - 0
   * - 4
     - outline from the ``LRF_DEPTH`` 4 synthesis, BUFx2 port buffers
     - 26,919
     - 100.656 x 140.940
     - 48%
     - +70.0
     - 0
     - -50.4
     - 0
   * - 5
     - clean rebuild: chains stitched after global placement, 90 ps output
       hold budget, supplies connected after placement
     - 26,919
     - 100.656 x 140.940
     - 48%
     - -45.9
     - -0.046
     - -60.1
     - 0

Utilization is openroad's ``report_design_area`` (cells and macros over the
core). The RTL moved from ``LRF_DEPTH`` 8 to 4 between runs 1 and 2.

Run 1: scan enable on the port budget. The flow leaves ``scan_en`` free so
that shift paths get hold repair, and the functional SDC gave it the 1,000 ps
port budget like every other input. Its fanout tree to 5,154 SE pins then had
210 ps, and 5,265 endpoints failed:

.. code-block:: text

   slow max: worst slack -214.4 ps, total negative slack -766050.9 ps, 5265 failing endpoints
     -214.4  g_lrf[6].u_lrf/g_word[5].word[24]$_DFF_P_/SE                  scan_en

``scan_en`` changes only in shift, where it has 3 ns, so the functional SDC
now gives it an input delay of 0 where the flow sets ``SCAN_EN_FREE``.
Sign-off's functional mode still holds it low by case analysis.

Run 2: congestion over the inner banks. With both columns flush with the
north edge, the outer banks' data nets crossed the inner banks, which block
M1 to M4. The placed global route overflowed on M2 (1,050) and M4 (510):

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:u_srf/g_bank\[2\].wdata\[10\]
           comment: capacity:0 usage:1 overflow:1

Moving the outer column to the south edge lets its nets reach the logic below
the inner column, and the overflow went to 0 in run 3. Run 3 also added a 10%
early and late derate on the macros, which have a typical view only (sign-off
asks for it, and ``signoff run --early`` failed without it).

Run 4 shrank the outline to the ``LRF_DEPTH`` 4 synthesis and named BUFx2 as
the port buffer (see the load-store unit's record for the cause). The worst
setup endpoint is an output port at 70.0 ps. The ports have a fixed 210 ps
inside the partition, so the internal paths are listed apart.

Run 4 results
-------------

.. list-table::
   :header-rows: 1

   * - slack at SS (ps)
     - endpoint
     - startpoint
   * - 70.0
     - ``stat_lbusy``
     - ``u_srf/lbusy``
   * - 88.5
     - ``mem_ix_data[29]``
     - ``u_srf/u_index_lane/data[29]``
   * - 90.6
     - ``xsw_tx_data[21]``
     - ``u_comm/tx_data[21]``
   * - 278.0
     - ``u_srf/u_store_buffer/row[5]`` (worst register to register)
     - ``u_srf/g_input[2].u_buffer/bank[0]``

The worst internal path has 17 cells after the flop: the bank select of input buffer 2
fans out to 38 and then 36 loads, passes the bank 0 arbiter and ends in the
store buffer's row enable. Hold at FF misses by up to 50.4 ps on 324
endpoints, all at input ports (``uop_data[10]`` to ``uop_q[10]`` is the
worst), which is the 50 ps input hold budget before any hold repair.

The floorplan check passed (``make cluster-check``):

.. code-block:: text

   PASS utilization            48.3% of 13669.3 um2 (at most 52%)
   PASS rows                   833 rows, 0 shorter than 14 um
   PASS pins                   332 signal pins, 0 misplaced
   PASS routing_layers         flow routes M2 to M5 (top layer M5)
   PASS scan_flops             4258 scan flops, 0 other flops or latches, 0 SE pins not driven from scan_en
   check_floorplan cluster: PASS on build/cluster/results/asap7/cluster/base/3_place.odb

The four macros passed the edge, orientation and keep-out items.
``signoff run signoff/cluster.toml --early`` on the run 4 database gave
SIGNOFF PARTIAL, with lock, placement (taps), exceptions, constrained and sdc
passing.

Run 5: scan chains in the flow
------------------------------

Run 5 is a clean rebuild of every level from one checkout, with the scan
stitching hook after global placement, the 90 ps output hold budget and a
``global_connect`` after detailed placement. The placement gate
(``make cluster-gate``) and the floorplan check passed. The chains came out
at 2,127 to 2,131 flops. The one failing setup endpoint is a chain's tail:

.. code-block:: text

   u_srf/u_store_buffer/head_half$_SDFFCE_PP0P_/QN (SDFHx1_ASAP7_75t_L)   141.95   141.95 ^
   scan_out_buffer_1/Y (BUFx2_ASAP7_75t_R)                                113.09   255.03 ^
   scan_out[1] (out)                                                               255.93
   -45.93   slack (VIOLATED)

The tail flop is a functional flop of the smallest scan size, and the
stitching adds the scan-out buffer and its wire to its three functional
loads. The flow repairs setup only after the clock tree, so the path stays as
it is at placement. It is within the 62 ps that this stage allows. The worst
hold is ``scan_in[0]`` to the first flop of its chain, the 50 ps input
budget plus the flop's hold time, before any hold repair.

Not done
--------

- No clock tree, hold repair, routing or extraction. Slack here rests on
  placement parasitics and ideal clocks.
- Scan chains are not stitched. Every SI pin is open (the resizer reports
  4,258 floating pins), and the chains are not checked.
- The power grid was built but its drop was not analyzed.
- The SRAM model is typical only, so paths through the macros are estimates.

Load-store unit placement
=========================

The load-store unit (``spa_lsu``) was taken through synthesis, floorplan and
detailed placement with the partition flow (flow/lsu/ and flow/common.mk).
Timing was read on the placed database with placement parasitics, setup at
the slow corner and hold at the fast corner, from constraints/lsu_func.sdc.
There is no clock tree yet, so clocks are ideal and hold is not repaired.
The commands are:

.. code-block:: text

   make lsu-synth lsu-outline
   make lsu-place
   make lsu-report lsu-check

``make lsu-report`` also draws placed.png in this folder with
flow/scripts/layout_image.py (klayout -zz). The picture is generated and is
committed beside its generator.

Outline
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells (synthesized, LEF area)
     - 22,238 cells, 3,346.1 um2
   * - register file macros
     - 4 x fakeregfile_128x64, 1,123.6 um2
   * - required core
     - (3,346.1 x 1.2 + 1,123.6) / 0.52 = 9,882.5 um2
   * - die
     - 176.472 x 58.860 um (width over height 2.998)
   * - core (1.08 um margin)
     - 174.312 x 56.700 um = 9,883.5 um2

The four register files stand flush with the north edge of the core, one in
the middle of each quarter of the width, pins facing west: the two load
buffer halves (``u_rd``) in the west half and the two store buffer halves
(``u_wr``) in the east half. The 896 signal pins are on M5, ``axi_*`` on the
south edge and the rest on the north edge, with ``clk`` at the middle of the
north edge.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - utilization
     - WNS at SS (ps)
     - TNS at SS (ns)
     - hold WNS at FF (ps)
     - global route overflow
   * - 1
     - first pass, ``scan_en`` on the port budget
     - 49.7% (floorplan check)
     - not measured
     - not measured
     - not measured
     - not measured
   * - 2
     - ``scan_en`` gets the whole cycle in the flow, 10% derate on the macros
       (the same figures with and without the derate)
     - 49%
     - +16.5
     - 0
     - -34.4
     - 0
   * - 3
     - BUFx2 port buffers
     - 49%
     - +34.5
     - 0
     - -50.5
     - 0
   * - 4
     - RTL with three scan chains and masked WLAST (22,243 cells)
     - 49%
     - +35.0
     - 0
     - -50.5
     - 0
   * - 5
     - clean rebuild: three chains stitched after global placement, 90 ps
       output hold budget, supplies connected after placement
     - 49%
     - -20.7
     - -0.022
     - -59.4
     - 0

Run 1 was placed with the same ``scan_en`` budget that failed the cluster's
first run, and only the floorplan check was run on it before the constraint
was changed.

Run 2: delay cells at the ports. Freeing the HB cells for hold repair also let
``buffer_ports`` take HB3xp67 as the port buffer, so every one of the 480
input buffers was a delay cell of about 60 ps. The worst setup path began
with one:

.. code-block:: text

   1000.00 1000.00 ^ input external delay
      2    2.07   47.46   59.32 1061.00 ^ input430/Y (HB3xp67_ASAP7_75t_L)
                                 16.48   slack (MET)

The flow now names BUFx2_ASAP7_75t_L as the port buffer
(``BUFFER_PORTS_ARGS``), and hold is left to the repair after the clock tree,
which weighs setup slack. The placed database of run 3 holds no HB cell, the
worst setup slack rose from 16.5 to 34.5 ps, and the hold miss at the inputs
grew to the full 50 ps input budget, as expected before repair.

Run 4 placed the RTL that splits the unit's scan flops into three chains
(``scan_in[2:0]``), with the same flow, and moved no figure by more than
0.5 ps. The table below is from run 3; in run 4 the worst endpoint is
``axi_wlast`` at 35.0 ps and the worst internal path starts at
``u_drain/rst_q`` with 172.5 ps. The floorplan check passed on run 4 with
898 signal pins.

Run 5: scan chains in the flow
------------------------------

Run 5 is the clean rebuild described in the cluster's record, with the
three chains stitched in the flow at 2,068 to 2,081 flops. The placement
gate and the floorplan check passed. The two failing setup endpoints are
chain tails at ``scan_out[0]`` (-20.7 ps, from
``u_rd/u_tags/write_ptr[3]``) and ``scan_out`` of a second chain, for the
same reason as in the cluster, and are left to the repair after the clock
tree.

Run 3 results
-------------

.. list-table::
   :header-rows: 1

   * - slack at SS (ps)
     - endpoint
     - startpoint
   * - 34.5
     - ``stat_wr_err``
     - ``u_wr/error``
   * - 35.9
     - ``mem_ld_valid[0]``
     - ``u_rd/ld_valid[0]``
   * - 51.7
     - ``u_wr/u_w/u_skid_gate/u_icg/ENA`` (clock gate enable)
     - ``axi_wready``
   * - 135.7
     - ``u_lanes/g_lane[2].u_index/read_ptr[2]`` (worst register to register)
     - ``u_drain/state[1]``

The worst internal path has 18 cells after the flop. It runs from the drain
state in ``u_drain`` through ``u_wr`` and its address generator
(``u_wr/u_agen``, fanouts of 33 and 19) into the index lane's read pointer in
``u_lanes``. The AXI ready inputs reach clock gate enables inside the 210 ps
that the port budget leaves. Hold at FF misses by up to 50.5 ps on 944
endpoints, all at input ports (``axi_rdata[125]`` to ``u_rd/r_data[125]`` is
the worst).

The floorplan check passed (``make lsu-check``):

.. code-block:: text

   PASS utilization            49.2% of 9883.5 um2 (at most 52%)
   PASS rows                   738 rows, 0 shorter than 14 um
   PASS pins                   896 signal pins, 0 misplaced
   PASS routing_layers         flow routes M2 to M5 (top layer M5)
   PASS scan_flops             6229 scan flops, 0 other flops or latches, 0 SE pins not driven from scan_en
   check_floorplan lsu: PASS on build/lsu/results/asap7/lsu/base/3_place.odb

The four macros passed the edge, orientation and keep-out items.
``signoff run signoff/lsu.toml --early`` on the run 3 database gave SIGNOFF
PARTIAL, with lock, placement (taps), exceptions, constrained and sdc
passing. On a database placed before the macro derate was added, it had
failed sdc, because the macros carried only the 5% derate:

.. code-block:: text

   fail derate/func: u_rd/u_buffer_high/u_ram, u_rd/u_buffer_low/u_ram, u_wr/u_buffer_high/u_ram and 1 more: derated 5%, with a typical view only (at least 10% each way)

Not done
--------

- No clock tree, hold repair, routing or extraction. Slack here rests on
  placement parasitics and ideal clocks.
- Scan chains are not stitched. Every SI pin is open, and the chains are not
  checked.
- The power grid was built but its drop was not analyzed.
- The register file model is typical only, so paths through the macros are
  estimates.

Top placement
=============

The top was taken through floorplan, global and detailed placement with the
four clusters and the load-store unit as placed-partition views: a LEF
abstract and one Liberty model per corner, written by flow/array/abstract.tcl
from each partition's 3_place.odb. The clock is ideal at this stage. Paths
inside a partition are not timed here. Its arcs come from its model.

.. image:: placed.png
   :width: 400

The picture (run 5) is written by make array-report: partitions and
macros in grey, the top's cells coloured by their first-level module.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - partition views
     - stage reached
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
     - own cells
   * - 0
     - scratch views of an earlier partition outline
     - global placement, stopped
     - none
     - none
     - none
     - none
     - none
   * - 1
     - cluster 104.058 x 145.80, LSU 176.472 x 58.86, both placed
     - detailed placement
     - -160.0
     - -114,908
     - -2.3
     - 0
     - 12,923
   * - 2
     - as run 1
     - detailed placement
     - +398.0
     - 0
     - -10.0
     - 0
     - 12,943
   * - 3
     - partitions placed again, same outlines
     - detailed placement
     - +309.2
     - 0
     - -2.2
     - 0
     - 12,928
   * - 4
     - cluster 100.656 x 140.94, LSU as before, both placed
     - detailed placement
     - +256.1
     - 0
     - -11.8
     - 0
     - 12,972
   * - 5
     - clean rebuild of both partitions (run 5), RTL with eleven chains and
       the fixed AXI fields tied at the top
     - detailed placement
     - +111.8
     - 0
     - -6.6
     - 0
     - 12,901 (synthesis)

Setup and TNS count the top's own paths and the partitions' boundary arcs at
the slow corner, hold at the fast corner, both with ideal clocks. Overflow is
from a global route of the placed top on M2 to M7 that is not kept. Own cells
are the top's standard cells without tap and end cells (5,549 in runs 1 to
3, 5,165 in run 4) and without the seven macros. Figures come from the placed report (make array-report) and from
flow/array/modules.tcl.

Run 5: eleven chains and the placement gate
--------------------------------------------

Run 5 placed the top on the partitions' run 5 views, in the same clean
checkout. Its first try stopped in the stitching hook:

.. code-block:: text

   Error: global_place.tcl, 78 scan_stitch: scan_in[8] reaches no partition

The wire from the north edge to the load-store unit had repair buffers
beyond the port buffer, and the script followed at most two cells. It now
follows up to 32. The placement gate then found 20 unconstrained endpoints,
the AXI IDs, burst types and upper length bits, which the load-store unit
drives as constants and its timing view gives no arc. The top now ties them
itself. With both fixes the top stitched eleven chains of 2,407 and 2,408
flops, and the gate passed:

.. code-block:: text

   scan_stitch: 11 chains, 2407 to 2408 flops, balance ok (0.0%)
   slow max: worst slack 111.8 ps, total negative slack 0.0 ps, 0 failing endpoints
   fast min: worst slack -6.6 ps, total negative slack -6.6 ps, 1 failing endpoints
   place_gate array: PASS on build/array/results/asap7/array/base/3_place.odb with constraints/array_func.sdc

The worst setup endpoint is the top part of chain 8 at ``scan_out[8]``, and
the one hold miss is a microcode macro input. The picture above is from this
run.

Run 0: port buffers
-------------------

Timing-driven global placement stopped on scratch views:

::

   [INFO RSZ-0027] Inserted 209 HB3xp67_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 282 HB3xp67_ASAP7_75t_L output buffers.
   [CRITICAL RSZ-2008] buffering pin input209/Y: wire step options empty

The flow frees the HB delay cells for hold repair, so buffer_ports took the
smallest buffer left, a delay cell, for every port. We set
``BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L``. Run 1 inserted
BUFx4 port buffers and passed the step. Run 1 also had new partition views,
so we did not show which of the two changes cleared RSZ-2008.

Two floorplan attempts before run 0 failed and were fixed in the hooks:

- ``[ERROR STA-0171] 1_2_yosys.v line 4683, syntax error``. yosys-slang
  writes the black boxes' parameters (``LRF_DEPTH`` and even the genvar
  ``j``) onto the cluster instances, and OpenSTA's Verilog reader stops
  there. flow/array/netlist.tcl now removes those lists before the flow
  reads the netlist.
- ``[ERROR MPL-0034] Cannot place u_cluster_0 ... outside of the core``.
  The core had been moved one row in from the north edge to keep the outer
  rails inside the die. The die now has that row above the north pair.

Run 1: scan enable
------------------

All 1,779 failing endpoints started at ``scan_en``:

::

   slow max: worst slack -160.0 ps, total negative slack -114908.0 ps, 1779 failing endpoints
   -160.0  u_stream_ctl/kernel_base[45]$_DFFE_PP_/SE    scan_en

The functional SDC had given ``scan_en`` the register port's 680 ps budget.
Sign-off holds it low in this mode, but the flow leaves it free for hold
repair of the shift paths, so every scan flop's SE pin was timed from a
late input. We removed ``scan_en`` from the budgeted inputs of the functional
mode.

Run 2
-----

::

   slow max: worst slack 398.0 ps, total negative slack 0.0 ps, 0 failing endpoints
   fast min: worst slack -10.0 ps, total negative slack -78.2 ps, 67 failing endpoints

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              973713         61524            6.32%             0 /  0 /  0
   M3             1223930        221742           18.12%             0 /  0 /  0
   M4              935183         59151            6.33%             0 /  0 /  0
   M5              927222         69127            7.46%             0 /  0 /  0
   M6             1132698         21943            1.94%             0 /  0 /  0
   M7             1769221         10733            0.61%             0 /  0 /  0
   Total          6961967        444220            6.38%             0 /  0 /  0

Worst setup paths at SS by module (start and end, first level of the
instance path or the port name):

.. list-table::
   :header-rows: 1

   * - start -> end
     - worst slack (ps)
     - endpoints
   * - ``u_host`` -> ``u_host``
     - 398.0
     - 554
   * - ``u_host`` -> ``ctl_rdata``
     - 404.8
     - 32
   * - ``u_host`` -> ``u_useq``
     - 404.9
     - 256
   * - ``u_host`` -> ``u_stream_ctl``
     - 409.5
     - 336
   * - ``axi_wready`` -> ``u_lsu``
     - 430.0
     - 1
   * - ``ctl_req`` -> ``u_host``
     - 443.9
     - 1
   * - ``axi_rdata`` -> ``u_lsu``
     - 529.1
     - 128
   * - ``u_lsu`` -> ``axi_awaddr``
     - 624.3
     - 32
   * - ``u_spine_mem`` -> ``u_lsu``
     - 852.1
     - 134
   * - ``u_spine_uop`` -> ``u_cluster_0``
     - 866.4
     - 107
   * - ``u_xsw`` -> ``u_cluster_2``
     - 896.6
     - 32

The worst paths are the register port's read mux inside ``u_host``, which
the placer put beside the microcode macros, about 150 um south of the
``ctl_*`` pins. The broadcast and switch paths into the clusters keep more
than 860 ps.

All 67 hold misses end on the microcode macros' inputs (``u_host`` ->
``u_useq``, worst -10.0 ps), against the macro's 50 ps library hold with an
ideal clock. They are left to hold repair after the clock tree. Port and
register paths hold with at least 3.7 ps.

Run 3: clean rebuild
--------------------

Run 3 rebuilt the top from ``make array-clean`` with ``make array-place``,
the partition views included, after the partition flow had placed both
partitions again. The floorplan was the same to the last digit:

::

   array outline: band 6.210, lsu 58.860, channel 10.530, cluster 145.800, channel 11.880, cluster 145.800, row 0.270, height 379.350 um
   array outline: width 284.526 um, long side over short 1.3333, spine 76.410 um
   array macros: rows beside the microcode 17.492 um (west), 17.478 um (east)
   bump check: 35 VDD bumps
   bump check: 35 VSS bumps

   slow max: worst slack 309.2 ps, total negative slack 0.0 ps, 0 failing endpoints
   fast min: worst slack -2.2 ps, total negative slack -60.3 ps, 82 failing endpoints
   M6             1132698         21134            1.87%             0 /  0 /  0
   M7             1769221          7355            0.42%             0 /  0 /  0
   Total          6961938        421558            6.06%             0 /  0 /  0

The worst setup path is now ``ctl_rdata[24]``: the register sits beside the
microcode macros and its inverter (the scan flop has only QN) drives a long
wire north, 221 ps against the 530 ps that the 680 ps output budget leaves.
All 82 hold misses again end on the microcode macros' inputs.

.. list-table::
   :header-rows: 1

   * - start -> end (run 3)
     - worst slack (ps)
     - endpoints
   * - ``u_host`` -> ``ctl_rdata``
     - 309.2
     - 32
   * - ``u_host`` -> ``u_host``
     - 400.9
     - 558
   * - ``ctl_addr`` -> ``u_host``
     - 416.8
     - 16
   * - ``u_host`` -> ``u_stream_ctl``
     - 419.8
     - 334
   * - ``u_host`` -> ``u_useq``
     - 423.2
     - 239
   * - ``axi_wready`` -> ``u_lsu``
     - 430.0
     - 1

Run 4: scan enable timed in the flow
------------------------------------

Run 4 gave ``scan_en`` an input delay of 0 in the functional SDC where the
flow leaves it free (SCAN_EN_FREE), as the partitions do, so that its tree
to every scan flop is timed and repaired for hold in the flow.
Sign-off still holds it low in this mode. The partition flow had meanwhile
shrunk the cluster to 100.656 x 140.94 um, and the top followed without a
change to its scripts:

::

   array outline: cluster 100.656 x 140.940 um, lsu 176.472 x 58.860 um
   array outline: band 6.210, lsu 58.860, channel 10.530, cluster 140.940, channel 10.260, cluster 140.940, row 0.270, height 368.010 um
   array outline: width 276.048 um, long side over short 1.3331, spine 74.736 um
   array macros: rows beside the microcode 16.628 um (west), 16.668 um (east)
   bump check: 35 VDD bumps
   bump check: 35 VSS bumps

   slow max: worst slack 256.1 ps, total negative slack 0.0 ps, 0 failing endpoints
   fast min: worst slack -11.8 ps, total negative slack -71.6 ps, 82 failing endpoints
   M5              861126         90715           10.53%             0 /  0 /  0
   M6             1063176         26263            2.47%             0 /  0 /  0
   M7             1667316          5807            0.35%             0 /  0 /  0
   Total          6492180        417288            6.43%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - start -> end (run 4)
     - worst slack (ps)
     - endpoints
   * - ``scan_en`` -> ``u_lsu``
     - 256.1
     - 1
   * - ``scan_en`` -> ``u_cluster_2``
     - 271.2
     - 1
   * - ``scan_en`` -> ``u_spine_mem``
     - 325.2
     - 1,207
   * - ``u_host`` -> ``ctl_rdata``
     - 344.7
     - 32
   * - ``u_host`` -> ``ctl_irq``
     - 412.1
     - 1
   * - ``ctl_addr`` -> ``u_host``
     - 420.0
     - 16

The worst paths are now the scan enable, which matters in the flow only.
The worst functional path is still the register port's read data. All 82
hold misses end on the microcode macros' inputs, and ``scan_en`` holds with
at least 18.2 ps.

Checks written here and seen to fail
------------------------------------

- flow/array/abstract.tcl rewrites the partition SDC so that its driving
  cell covers the data inputs only. With a copy of the SDC whose driving
  cell named ``[get_ports *]`` it stopped with "expected one
  set_driving_cell on all_inputs ..., found 0". On the cluster's floorplan
  database with a propagated clock, ``stat_busy`` had a clock-to-output of
  459 ps with the SDC as written and also with ``set_drive 0`` on ``clk``
  added (so that command does not undo a driving cell), and 65 ps with the
  rewrite, equal to a copy without any driving cell.
- flow/array/netlist.tcl stopped with "a partition instance ... keeps its
  parameter list" on a netlist in which one cluster instance was renamed.
- flow/array/bump_check.tcl stopped with "7 bumps lack their straps, first
  VDD bump at (229.763, 27.175): 1 M9 and 2 M8 straps" on the run 2 grid
  with one VDD M9 strap removed. Before the check existed, a query of the
  first grid found its M8 and M9 straps 24 um away from the bumps (pdngen
  takes the offset to the strap's centre, from the core's origin, and began
  with VSS), which led to the present offsets and ``-starts_with POWER``.

Not run or not checked
----------------------

- ``signoff run signoff/array.toml --early`` on the 3_place.odb of runs 2, 3 and 4 gave
  SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
  passing. It did not judge the partitions' paths, because signoff/array.toml
  names partition Liberty files that the partition flow has not written yet.
- No clock tree, so all slacks use ideal clocks, and the partition views
  carry no insertion delay of their own.
- A query of run 3's floorplan found no top supply shape on M1 to M5 over a
  partition, and none on M1 to M4 over a microcode macro.
- OpenROAD's check_power_grid on the placed databases of runs 2 and 4
  reported "All shapes on net VDD are connected" and the same for VSS, with
  the partitions' M5 pins and the microcode bars on the grid. No IR
  analysis, DRC or LVS of the top grid was run.
- A query of run 4's pins found all 394 ``axi_*`` pins on the south edge
  between x = 50.4 and 198.3 um, the 107 other signal pins on the north edge
  between x = 102.7 and 173.4 um, and ``clk`` at x = 137.6 um, within 0.5 um
  of the spine's middle.
- Flat timing across the levels was not run.

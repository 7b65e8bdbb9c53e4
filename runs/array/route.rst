Top clock tree and routing
==========================

Run 6 takes the top from synthesis through the H-tree, the spine trees,
routing, fill and GDS with ``make array-final PARTITION_STAGE=4_cts`` (six
threads). The partitions were still in detailed routing, so the top was
built against views written from their clock-tree databases (run 10's tree,
placement parasitics, propagated clocks). Their outlines and pins are those
of the routed partitions. Sign-off reads views written from the routed
partitions instead, so the two differ in their clock and arc delays.

H-tree and taps
---------------

flow/array/htree.tcl placed the tree by query from the partitions' clock
pins. The tap gates sit against the pins they drive:

.. code-block:: text

   htree: htree_root                   BUFx24_ASAP7_75t_L   at  137.592  367.470
   htree: htree_centre                 BUFx24_ASAP7_75t_L   at  117.504  223.020
   htree: u_taps/u_tap_cluster_0/u_icg ICGx4_ASAP7_75t_R    at  102.816  298.080
   htree: u_taps/u_tap_lsu/u_icg       ICGx4_ASAP7_75t_R    at  138.294   67.230
   cts_post: host registers -89.9 ps (slow) and -51.4 ps (fast) from the partitions'
   cts_post: host tap with 4 delay cells, +7.4 ps (slow) and +4.5 ps (fast)
   cts_post: spine tap with 0 delay cells, -3.6 ps (slow) and +4.2 ps (fast)

The two spine taps' registers then stand within 7.4 ps of the partitions'
mean register arrival at both corners, as the views give it.

Timing in the flow
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - after the tree and repair
     - +7.9
     - +10.0
     - 781 hold endpoints repaired with 717 buffers
   * - after global routing and setup repair
     - +6.6
     - +4.0
     - overflow 0

Detailed routing ended with no violations. The final report at SS, with
extracted parasitics and the clock-tree views, read a setup WNS of
+80.0 ps and a hold WNS of -2.1 ps at FF. Its own drop analysis, with the
flow's default sources rather than the bump plan, read 3.10% on VDD and
2.46% on VSS. The picture is routed.png, and clock_tree.png shows the
tree.

.. image:: routed.png

The GDS merge stopped, because it takes the partitions' routed GDS, which
did not exist yet:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../build/cluster/results/asap7/cluster/base//6_final.gds (errno=2) in Layout.read

Own checks on the routed top: hold buffers 3.38% of the standard-cell area
(717 cells), SLVT 15.62% of the cells. The tap report passes at both
corners (spread 12.6 ps at SS and 10.8 ps at FF).

Sign-off, first run
-------------------

``signoff run signoff/array.toml`` on this database found 30 supply pins of
H-tree and tap cells on no net: ``global_connect`` skips instances held
with dont_touch, and the H-tree's are. Every timing and power check also
stopped, because the partition views had no typical corner. The final
stage now lifts the hold around ``global_connect``, the views include a
typical Liberty, and the AXI fields that the specification fixes are
allowed as constant outputs. The report was run again (``6_report``) and
sign-off with it.

Sign-off, second run
--------------------

The second run (``signoff run signoff/array.toml -j 3``) on the regenerated
database was still running its mutants, goals, faults and record checks
when this pass was landed. Its results so far:

.. code-block:: text

   PASS  lock, size, design, sdc, constrained, exceptions, bench, coverage
   pass apart from their old pending rows: antenna, structure, placement, grid,
     parasitics, corners, equiv, crossings, macros, rtl, routing
   OPEN  drc, lvs      files.gds: there is no file build/array/results/asap7/array/base/6_final.gds
   OPEN  power, ir     macro spa_cluster: there is no file build/cluster/results/asap7/cluster/base/6_final.gds
   OPEN  slack         setup/func/SS: -0.11191 ns, scan_in[8] to u_lsu/scan_in[0]; 2 of 8020 endpoints miss
                       hold/func/FF and hold/shift/FF: -0.000704 ns, u_stream_ctl/cmd_store$_DFF_P_/QN
                       to u_host/ucode_stage[42]$_SDFFE_PN0P_/SI
   OPEN  electrical    slew/func/SS: 20 pins over; worst u_spine_uop/fan_data[74]$_DFF_P_/SI 0.3485 ns (at most 0.32)
   OPEN  clocks        slew/func/TT: 96.17 ps (at most 60), u_taps/cluster_busy_q[1]$_SDFF_PN0_/CLK; 1 of 3224 pins over
   OPEN  gatesim       synth/test=workload: fails from seed1, seed3: Assertion failed in
                       spa_tb.dut.u_u_cluster_3.u_srf.g_input[0].u_buffer: stream buffer read while empty

The setup miss is the top's scan port wired straight to the load-store
unit's first scan flop, which the functional mode times against the
register port's 680 ps budget. The hold miss is one spine scan link. The
gate-level runs fail on an RTL assertion of the cluster (simulated as RTL at
the top) from random start values, before reset has settled. The tree's
figures against the targets wait for flat timing on routed partitions.

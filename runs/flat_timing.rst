Flat timing and clock figures, top run 14 (2026-12-23)
======================================================

``make flat-timing`` and ``make clock-figures`` (scripts/flat_timing.tcl,
scripts/clock_figures.tcl) in sta, on the final netlists and SPEF of top run
14 after its clock ECO and routed-database ECO (runs/array/route.rst, Run
14) and of cluster run 13 and load-store unit run 13 after theirs (the
unit's with its clock ECO), from their own build folders. The sessions'
output follows, unedited.

Setup and hold pass in func and shift at SS and FF: the worst setup is
+23.7 ps at SS and the worst hold +6.7 ps at FF. Every clock figure passes at
both corners:

- Skew at SS is 92.3 ps against 100 ps (93.6 ps on top run 13), from the
  load-store unit's command registers (``command_addr[3]``, 441.7 ps) to
  the unit's write-data skid registers (534.0 ps). At FF it is 79.7 ps
  (79.4 ps).
- Insertion is 534.0 ps at SS and 363.8 ps at FF, the partition taps are
  within 18.0 and 6.7 ps, the host tap is 16.7 and 5.7 ps from the
  partitions' mean and the spine tap 3.6 and 8.3 ps.

Top run 14 differs from run 13 in the H-tree's routing rule and the spine
taps' rows (runs/array/route.rst, Run 14); its clock ECO made three tap
swaps where run 13's made two.

flat-timing-func-slow
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 23.7 ps, TNS 0.0 ps
   hold: WNS 23.9 ps, TNS 0.0 ps
   setup partition to spine: worst 544.6 ps, u_cluster_0/u_comm/tx_data[17]$_DFF_P_/QN to u_xsw/rx_data[113]$_DFFE_PP_/D
   hold partition to spine: worst 112.0 ps, u_lsu/u_lanes/g_lane[0].u_index/read_ptr[3]$_SDFFE_PP0P_/QN to u_spine_mem/ix_data[199]$_DFF_P_/SI
   setup spine to partition: worst 371.3 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_0/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 208.7 ps, u_spine_mem/ld_valid[8]$_SDFF_PN0_/QN to u_cluster_0/ld_valid_q$_SDFF_PN0_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 87.8 ps, axi_arready to u_lsu/u_rd/u_ar/valid$_SDFFE_PP0P_/D
   hold port to partition: worst 115.6 ps, axi_awready to u_lsu/u_wr/u_aw/data[36]$_DFFE_PP_/D
   setup partition to port: worst 253.9 ps, u_lsu/u_rd/rready$_DFF_P_/QN to axi_rready
   hold partition to port: worst 191.4 ps, u_lsu/u_wr/u_w/data[127]$_DFFE_PP_/QN to axi_wdata[127]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func slow: PASS setup WNS 23.7 TNS 0.0, hold WNS 23.9 TNS 0.0 ps

flat-timing-func-fast
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 285.5 ps, TNS 0.0 ps
   hold: WNS 6.7 ps, TNS 0.0 ps
   setup partition to spine: worst 861.6 ps, u_cluster_0/u_comm/tx_data[21]$_DFF_P_/QN to u_xsw/rx_data[117]$_DFFE_PP_/D
   hold partition to spine: worst 27.1 ps, u_cluster_1/stat_busy$_SDFF_PN0_/QN to u_taps/cluster_busy_q[1]$_SDFF_PN0_/D
   setup spine to partition: worst 750.6 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_0/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 97.8 ps, u_spine_mem/ld_data[356]$_DFF_P_/QN to u_cluster_3/ld_data_q[4]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 338.6 ps, axi_wready to u_lsu/u_wr/u_w/skid[52]$_DFFE_PN_/D
   hold port to partition: worst 51.5 ps, axi_wready to u_lsu/u_wr/u_w/data[90]$_DFFE_PP_/D
   setup partition to port: worst 446.3 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 111.8 ps, u_lsu/u_wr/u_w/data[22]$_DFFE_PP_/QN to axi_wdata[22]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func fast: PASS setup WNS 285.5 TNS 0.0, hold WNS 6.7 TNS 0.0 ps

flat-timing-shift-slow
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26496 scan flops, 1068 clock gates left free
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6404.0 ps, TNS 0.0 ps
   hold: WNS 23.9 ps, TNS 0.0 ps
   setup partition to spine: worst 9294.6 ps, u_cluster_0/u_comm/tx_data[17]$_DFF_P_/QN to u_xsw/rx_data[113]$_DFFE_PP_/D
   hold partition to spine: worst 112.0 ps, u_lsu/u_lanes/g_lane[0].u_index/read_ptr[3]$_SDFFE_PP0P_/QN to u_spine_mem/ix_data[199]$_DFF_P_/SI
   setup spine to partition: worst 9121.3 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_0/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 208.7 ps, u_spine_mem/ld_valid[8]$_SDFF_PN0_/QN to u_cluster_0/ld_valid_q$_SDFF_PN0_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6404.0 ps, axi_arready to u_lsu/u_rd/u_ar/valid$_SDFFE_PP0P_/D
   hold port to partition: worst 114.7 ps, axi_awready to u_lsu/u_wr/u_aw/data[36]$_DFFE_PP_/D
   setup partition to port: worst 6551.3 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 198.2 ps, u_lsu/u_wr/u_w/data[127]$_DFFE_PP_/QN to axi_wdata[127]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift slow: PASS setup WNS 6404.0 TNS 0.0, hold WNS 23.9 TNS 0.0 ps

flat-timing-shift-fast
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26496 scan flops, 1068 clock gates left free
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6643.9 ps, TNS 0.0 ps
   hold: WNS 6.7 ps, TNS 0.0 ps
   setup partition to spine: worst 9611.6 ps, u_cluster_0/u_comm/tx_data[21]$_DFF_P_/QN to u_xsw/rx_data[117]$_DFFE_PP_/D
   hold partition to spine: worst 27.1 ps, u_cluster_1/stat_busy$_SDFF_PN0_/QN to u_taps/cluster_busy_q[1]$_SDFF_PN0_/D
   setup spine to partition: worst 9500.6 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_0/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 97.8 ps, u_spine_mem/ld_data[356]$_DFF_P_/QN to u_cluster_3/ld_data_q[4]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6643.9 ps, axi_wready to u_lsu/u_wr/u_w/skid[52]$_DFFE_PN_/D
   hold port to partition: worst 57.1 ps, axi_wready to u_lsu/u_wr/u_w/data[90]$_DFFE_PP_/D
   setup partition to port: worst 6757.7 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 109.0 ps, u_lsu/u_wr/u_w/data[22]$_DFFE_PP_/QN to axi_wdata[22]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift fast: PASS setup WNS 6643.9 TNS 0.0, hold WNS 6.7 TNS 0.0 ps

clock-figures-slow
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   sinks: 26496 register and 26 macro clock pins
   PASS insertion delay          534.0 ps (limit 595 ps) at u_lsu/u_wr/u_w/skid[144]$_DFFE_PN_/CLK
   PASS skew                      92.3 ps (limit 100 ps) (u_lsu/command_addr[3]$_DFF_P_/CLK 441.7, u_lsu/u_wr/u_w/skid[144]$_DFFE_PN_/CLK 534.0; late minus early 149.4)
   tap u_cluster_0    256.8 ps at 2 leaf pins inside,   248.5 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    256.3 ps at 2 leaf pins inside,   248.0 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    256.2 ps at 2 leaf pins inside,   247.9 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    256.4 ps at 2 leaf pins inside,   248.2 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          238.8 ps at 2 leaf pins inside,   233.7 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread      18.0 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 490.4 ps
   spine registers: 3235, mean arrival 484.2 ps
   all registers: mean arrival 489.7 ps
   spine tap u_taps/u_tap_host/u_buf: output 182.6 ps, 654 registers, mean 473.7 ps, from 455.4 to 529.3 ps
   PASS spine tap match           16.7 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 189.0 ps, 2581 registers, mean 486.8 ps, from 460.6 to 522.1 ps
   PASS spine tap match            3.6 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3235
   clock_figures func slow: PASS

clock-figures-fast
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   sinks: 26496 register and 26 macro clock pins
   PASS insertion delay          363.8 ps (limit 595 ps) at u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK
   PASS skew                      79.7 ps (limit 100 ps) (u_cluster_1/uop_q[66]$_DFF_P_/CLK 284.2, u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK 363.8; late minus early 117.8)
   tap u_cluster_0    158.6 ps at 2 leaf pins inside,   150.2 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    158.3 ps at 2 leaf pins inside,   149.8 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    163.3 ps at 2 leaf pins inside,   154.8 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    163.4 ps at 2 leaf pins inside,   155.0 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          156.7 ps at 2 leaf pins inside,   151.5 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread       6.7 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 308.6 ps
   spine registers: 3235, mean arrival 314.0 ps
   all registers: mean arrival 309.3 ps
   spine tap u_taps/u_tap_host/u_buf: output 119.2 ps, 654 registers, mean 302.9 ps, from 285.5 to 356.2 ps
   PASS spine tap match            5.7 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 125.3 ps, 2581 registers, mean 316.9 ps, from 294.8 to 350.7 ps
   PASS spine tap match            8.3 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3235
   clock_figures func fast: PASS

Development runs A to C
=======================

No level had a routed database while the flat timing and clock figure
scripts were written, so both were first run on what existed, with
``FLAT_DEVELOPMENT=1``. None of these figures is a sign-off figure.

- Run A read the synthesized netlists (the top synthesized from the RTL of
  that time in ``build/flat/synth``, the partitions' ``1_2_yosys.v``)
  without SPEF.
- Run B read netlists written by ``write_verilog`` (physical-only cells
  removed, as the flow does for ``6_final.v``) and SPEF written by
  ``estimate_parasitics -placement -spef_file``, from three databases: the
  top's clock-tree database of the H-tree trial on the run 5 placement, the
  cluster's first clock-tree database after run 5, and the load-store
  unit's stitched placement from the scan trial (two chains, as the trial
  top has, and no clock tree).
- Run C is run B with the partitions' later clock-tree databases, copied
  to ``build/flat/dev3``. Both partitions have their trees there. The
  load-store unit had three chains by then, so its third ``scan_in`` was
  tied low and its third ``scan_out`` left open in the development copy of
  the trial top.

In runs B and C the H-tree nets were renamed in the development copies of
the top (see below).

.. list-table::
   :header-rows: 1

   * - run
     - session
     - result
   * - A
     - ``flat_timing func slow``
     - links, 26,666 clock pins reached, setup WNS -788.3 ps, hold WNS
       -1,598.4 ps (no tree, no wires), 1 min
   * - B
     - ``make flat-timing``
     - 0 loaded drivers unannotated (1,551 dummy tree loads without a net),
       26,507 clock pins reached in every session, 3,224 unconstrained
       endpoints (the ``SI`` pins of the trial top, whose chains were not
       stitched yet), hold WNS -2,062.2 (func slow), -1,366.8 (func fast),
       -1,949.7 (shift slow) and -1,242.9 ps (shift fast), 4 min a session
   * - C
     - ``flat_timing func fast``
     - setup WNS -261.5 ps, hold WNS -519.1 ps, worst crossing hold
       -519.1 ps from ``u_lsu`` to the spine
   * - C
     - ``clock_figures func slow``
     - taps 331.3, 330.2, 371.4, 370.3 and 372.5 ps (spread 42.3 ps),
       partition registers 558.7 to 741.9 ps, spine registers at a mean of
       1,603.7 ps, so every figure fails
   * - C
     - ``clock_figures func fast``
     - taps 238.5, 237.6, 273.6, 272.6 and 277.8 ps (spread 40.3 ps), the
       same four figures fail

Run C was the first look at the joined trees, with estimated wires:

- The south cluster pair and the load-store unit were clocked about 40 ps
  after the north pair at both corners, which breaks the 25 ps tap limit.
- A cluster's own registers spread over 126.4 ps at SS (560.1 to 686.5 ps
  in ``u_cluster_0``), more than the whole skew limit, and its SRF macros
  reached 701.8 ps. The load-store unit spread over 66.5 ps.
- The spine registers of the trial top came about 960 ps after the
  partitions' registers. Its spine taps were matched to partition
  views written before the partitions had trees, which we take to be the
  cause.

Run B first failed on the top's SPEF with 329 warnings (``Warning 1652 ...
pin htree_spine_delay_12:0 not found``). The H-tree nets carried the names
of the cells that drive them, and OpenSTA's SPEF reader takes
``htree_spine_delay_12:0`` for a pin of the cell rather than a node of the
net, so the node and its resistors are lost. Runs B and C renamed those 37
nets in their own copies to get past it. The H-tree script has named its
nets ``clk_*``, apart from its cells, since then, and the top's run 6 SPEF
has no such net names. The flat run on top run 8 annotated every loaded
driver of its SPEF.

The first run on routed databases, top run 8 with the partitions of run
10, failed on hold at both corners, on setup at SS through ``scan_in[10]``,
on insertion delay and the host tap's match at SS, and on skew at both
corners.

Flat timing and clock figures, pass of 2026-12-22 (top run 10 with its ECO)
==========================================================================

``make flat-timing`` and ``make clock-figures`` (scripts/flat_timing.tcl,
scripts/clock_figures.tcl) in sta, on the final netlists and SPEF of top run 10
after its routed-database ECO and of cluster and lsu run 12, from their own
build folders. Top run 10 was placed, balanced and routed against the views of
those same routed partitions. The last lines of each session follow, unedited.

Against top run 9 on the same partitions, setup at SS stays at -2.3 ps on the
same four bank writes, hold at FF went from -5.2 to -1.4 ps, insertion at SS
from 634.7 to 625.7 ps, skew from 172.3 to 165.4 ps at SS and from 139.3 to
133.2 ps at FF, and the partition taps from 14.6 to 6.1 ps apart. Before its
ECO, run 10 read the same figures except hold at FF, -2.0 ps on one more
endpoint, the top scan link from ``u_spine_mem/ix_data[157]`` to
``u_useq/uop_data[127]`` that the ECO mended. What is left is all inside the
partitions of run 12:

- Setup at SS, four endpoints at -2.3 ps: the same bank write inside each
  cluster (``g_output[0].u_buffer/drain_slot[1]`` to ``g_bank[2].u_bank/u_ram``),
  which meets setup in the cluster's own sign-off run.
- Hold at FF, four endpoints at -1.4 ps (TNS -5.7 ps): in each cluster
  ``g_output[0].u_buffer/push_left[2]`` to
  ``g_output[1].u_buffer/g_slot[1].slot_low[22]``, as in run 9.
- The partitions' own sign-off runs fail hold at their input registers
  (cluster -15.4 ps, lsu -36.1 ps), where the input is timed against the port
  budget. Flat timing, with the spine registers that really drive them, has
  no miss on those paths.
- Insertion and skew: the lsu's register-file read clocks and gated store
  entries arrive last (625.7 ps at SS), the clusters' stream-buffer fill slots
  first. Both are set by partition run 12's trees.

flat-timing-func-slow
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1909 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS -2.3 ps, TNS -9.4 ps
   hold: WNS 3.8 ps, TNS 0.0 ps
   setup partition to spine: worst 444.5 ps, u_cluster_0/u_comm/tx_data[21]$_DFF_P_/QN to u_xsw/rx_data[117]$_DFFE_PP_/D
   hold partition to spine: worst 93.2 ps, u_cluster_3/u_srf/u_index_lane/data[7]$_DFF_P_/QN to u_spine_mem/ix_data[103]$_DFF_P_/D
   setup spine to partition: worst 343.7 ps, scan_head_q[9]$_DFF_P_/QN to u_lsu/u_lanes/g_lane[0].u_store/g_entry[10].value[20]$_DFF_P_/SI
   hold spine to partition: worst 153.2 ps, u_spine_mem/st_data[377]$_DFF_P_/QN to u_lsu/u_lanes/store_word[121]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 117.9 ps, axi_rdata[11] to u_lsu/u_rd/r_data[11]$_DFF_P_/D
   hold port to partition: worst 83.8 ps, axi_wready to u_lsu/u_wr/u_w/skid[35]$_DFFE_PN_/D
   setup partition to port: worst 236.9 ps, u_lsu/u_wr/u_w/data[47]$_DFFE_PP_/QN to axi_wdata[47]
   hold partition to port: worst 248.1 ps, u_lsu/u_rd/u_ar/data[23]$_DFFE_PP_/QN to axi_araddr[23]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func slow: FAIL setup WNS -2.3 TNS -9.4, hold WNS 3.8 TNS 0.0 ps; setup WNS -2.3 ps

flat-timing-func-fast
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1909 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 277.6 ps, TNS 0.0 ps
   hold: WNS -1.4 ps, TNS -5.7 ps
   setup partition to spine: worst 790.5 ps, u_cluster_0/u_comm/tx_data[21]$_DFF_P_/QN to u_xsw/rx_data[85]$_DFFE_PP_/D
   hold partition to spine: worst 22.6 ps, u_cluster_3/u_srf/u_index_lane/data[7]$_DFF_P_/QN to u_spine_mem/ix_data[103]$_DFF_P_/D
   setup spine to partition: worst 718.1 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_0/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 52.4 ps, u_spine_mem/st_data[282]$_DFF_P_/QN to u_lsu/u_lanes/store_word[26]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 364.3 ps, axi_arready to u_lsu/u_rd/u_ar/data[19]$_DFFE_PP_/D
   hold port to partition: worst 33.4 ps, axi_wready to u_lsu/u_wr/u_w/data[21]$_DFFE_PP_/D
   setup partition to port: worst 451.3 ps, u_lsu/u_wr/u_w/data[47]$_DFFE_PP_/QN to axi_wdata[47]
   hold partition to port: worst 120.1 ps, u_lsu/u_rd/u_ar/data[23]$_DFFE_PP_/QN to axi_araddr[23]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func fast: FAIL setup WNS 277.6 TNS 0.0, hold WNS -1.4 TNS -5.7 ps; hold WNS -1.4 ps

flat-timing-shift-slow
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1909 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26496 scan flops, 540 clock gates left free
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6437.0 ps, TNS 0.0 ps
   hold: WNS 3.8 ps, TNS 0.0 ps
   setup partition to spine: worst 9194.5 ps, u_cluster_0/u_comm/tx_data[21]$_DFF_P_/QN to u_xsw/rx_data[117]$_DFFE_PP_/D
   hold partition to spine: worst 93.2 ps, u_cluster_3/u_srf/u_index_lane/data[7]$_DFF_P_/QN to u_spine_mem/ix_data[103]$_DFF_P_/D
   setup spine to partition: worst 9093.7 ps, scan_head_q[9]$_DFF_P_/QN to u_lsu/u_lanes/g_lane[0].u_store/g_entry[10].value[20]$_DFF_P_/SI
   hold spine to partition: worst 153.2 ps, u_spine_mem/st_data[377]$_DFF_P_/QN to u_lsu/u_lanes/store_word[121]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6437.0 ps, axi_rdata[11] to u_lsu/u_rd/r_data[11]$_DFF_P_/D
   hold port to partition: worst 83.7 ps, axi_wready to u_lsu/u_wr/u_w/skid[35]$_DFFE_PN_/D
   setup partition to port: worst 6531.9 ps, u_lsu/u_wr/u_w/data[47]$_DFFE_PP_/QN to axi_wdata[47]
   hold partition to port: worst 253.5 ps, u_lsu/u_rd/u_ar/data[23]$_DFFE_PP_/QN to axi_araddr[23]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift slow: PASS setup WNS 6437.0 TNS 0.0, hold WNS 3.8 TNS 0.0 ps

flat-timing-shift-fast
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1909 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26496 scan flops, 540 clock gates left free
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6679.9 ps, TNS 0.0 ps
   hold: WNS -1.4 ps, TNS -5.7 ps
   setup partition to spine: worst 9540.5 ps, u_cluster_0/u_comm/tx_data[21]$_DFF_P_/QN to u_xsw/rx_data[85]$_DFFE_PP_/D
   hold partition to spine: worst 22.6 ps, u_cluster_3/u_srf/u_index_lane/data[7]$_DFF_P_/QN to u_spine_mem/ix_data[103]$_DFF_P_/D
   setup spine to partition: worst 9468.1 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_0/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 52.4 ps, u_spine_mem/st_data[282]$_DFF_P_/QN to u_lsu/u_lanes/store_word[26]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6679.9 ps, axi_arready to u_lsu/u_rd/u_ar/data[19]$_DFFE_PP_/D
   hold port to partition: worst 33.3 ps, axi_wready to u_lsu/u_wr/u_w/data[21]$_DFFE_PP_/D
   setup partition to port: worst 6752.4 ps, u_lsu/u_wr/u_w/data[47]$_DFFE_PP_/QN to axi_wdata[47]
   hold partition to port: worst 123.0 ps, u_lsu/u_rd/u_ar/data[23]$_DFFE_PP_/QN to axi_araddr[23]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift fast: FAIL setup WNS 6679.9 TNS 0.0, hold WNS -1.4 TNS -5.7 ps; hold WNS -1.4 ps

clock-figures-slow
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1909 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   sinks: 26496 register and 26 macro clock pins
   FAIL insertion delay          625.7 ps (limit 595 ps) at u_lsu/u_wr/u_buffer_low/u_ram/rclk
   FAIL skew                     165.4 ps (limit 100 ps) (u_cluster_1/u_srf/g_input[1].u_buffer/fill_slot[0]$_SDFFCE_PP0P_/CLK 444.7, u_lsu/u_lanes/store_word[49]$_DFF_P_/CLK 610.1; late minus early 223.6)
   tap u_cluster_0    247.9 ps at 2 leaf pins inside,   241.8 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    247.4 ps at 2 leaf pins inside,   241.4 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    253.6 ps at 2 leaf pins inside,   247.4 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    253.4 ps at 2 leaf pins inside,   247.4 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          252.1 ps at 2 leaf pins inside,   246.1 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread       6.1 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 520.0 ps
   spine registers: 3235, mean arrival 511.5 ps
   all registers: mean arrival 519.0 ps
   spine tap u_taps/u_tap_host/u_buf: output 186.1 ps, 654 registers, mean 530.4 ps, from 513.9 to 573.7 ps
   PASS spine tap match           10.4 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 189.0 ps, 2581 registers, mean 506.7 ps, from 481.7 to 533.7 ps
   PASS spine tap match           13.3 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3235
   clock_figures func slow: FAIL

clock-figures-fast
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1909 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   sinks: 26496 register and 26 macro clock pins
   PASS insertion delay          424.4 ps (limit 595 ps) at u_lsu/u_wr/u_buffer_low/u_ram/rclk
   FAIL skew                     133.2 ps (limit 100 ps) (u_cluster_1/u_srf/g_input[1].u_buffer/fill_slot[0]$_SDFFCE_PP0P_/CLK 278.0, u_lsu/u_lanes/store_word[49]$_DFF_P_/CLK 411.2; late minus early 169.2)
   tap u_cluster_0    156.6 ps at 2 leaf pins inside,   150.3 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    156.3 ps at 2 leaf pins inside,   150.1 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    161.7 ps at 2 leaf pins inside,   155.4 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    161.6 ps at 2 leaf pins inside,   155.4 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          162.8 ps at 2 leaf pins inside,   156.7 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread       6.5 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 333.5 ps
   spine registers: 3235, mean arrival 328.3 ps
   all registers: mean arrival 332.8 ps
   spine tap u_taps/u_tap_host/u_buf: output 122.6 ps, 654 registers, mean 332.5 ps, from 319.1 to 372.1 ps
   PASS spine tap match            1.0 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 125.3 ps, 2581 registers, mean 327.2 ps, from 305.1 to 354.7 ps
   PASS spine tap match            6.3 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3235
   clock_figures func fast: FAIL

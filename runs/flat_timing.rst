Flat timing and clock figures, top run 12 with the clock ECO (2026-12-23)
=========================================================================

``make flat-timing`` and ``make clock-figures`` (scripts/flat_timing.tcl,
scripts/clock_figures.tcl) in sta, on the final netlists and SPEF of top run
12 after its clock ECO and routed-database ECO (runs/array/route.rst, Run
12, clock ECO) and of cluster and lsu run 13 after theirs, from their own
build folders. The last lines of each session follow, unedited.

Setup and hold pass in func and shift at SS and FF: the worst setup is
+7.9 ps at SS and the worst hold +4.2 ps at FF. The clock ECO took the spine
tap's registers from 29.7 ps before the partitions' mean at SS to 4.1 ps
(7.2 to 7.7 ps at FF, after it), so every clock figure passes at FF and all
but skew pass at SS:

- Skew at SS is 136.6 ps against 100 ps (138.6 ps before the clock ECO).
  The earliest clock pin is now an input register of cluster 1
  (``ld_data_q[12]``, 442.7 ps), whose port leaf the tree step aims 20 ps
  before the cluster's mean for input hold, and the latest is still a
  gated store entry of the load-store unit's lane 0
  (``g_entry[11].value[9]``, 579.3 ps). Inside the load-store unit alone
  the registers spread over 123.7 ps at SS, so the partition trees, not the
  taps, set this figure.
- Insertion is 579.3 ps at SS and 380.8 ps at FF, skew at FF 97.7 ps, the
  partition taps within 9.2 and 8.1 ps, the host tap 8.3 and 3.1 ps and
  the spine tap 4.1 and 7.7 ps.

flat-timing-func-slow
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 7.9 ps, TNS 0.0 ps
   hold: WNS 23.6 ps, TNS 0.0 ps
   setup partition to spine: worst 539.2 ps, u_cluster_0/u_comm/tx_data[17]$_DFF_P_/QN to u_xsw/rx_data[113]$_DFFE_PP_/D
   hold partition to spine: worst 106.7 ps, u_cluster_0/u_srf/u_store_lane/data[10]$_DFF_P_/QN to u_spine_mem/st_data[10]$_DFF_P_/D
   setup spine to partition: worst 411.3 ps, scan_head_q[9]$_DFF_P_/QN to u_lsu/u_lanes/g_lane[0].u_store/g_entry[0].value[21]$_DFF_P_/SI
   hold spine to partition: worst 195.3 ps, u_spine_mem/st_data[359]$_DFF_P_/QN to u_lsu/u_lanes/store_word[103]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 97.1 ps, axi_arready to u_lsu/u_rd/u_ar/valid$_SDFFE_PP0P_/D
   hold port to partition: worst 105.6 ps, axi_awready to u_lsu/u_wr/u_aw/data[36]$_DFFE_PP_/D
   setup partition to port: worst 242.7 ps, u_lsu/u_rd/rready$_DFF_P_/QN to axi_rready
   hold partition to port: worst 205.6 ps, u_lsu/u_wr/u_w/data[144]$_DFFE_PP_/QN to axi_wlast
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func slow: PASS setup WNS 7.9 TNS 0.0, hold WNS 23.6 TNS 0.0 ps

flat-timing-func-fast
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 310.0 ps, TNS 0.0 ps
   hold: WNS 4.2 ps, TNS 0.0 ps
   setup partition to spine: worst 860.7 ps, u_cluster_0/u_comm/tx_data[11]$_DFF_P_/QN to u_xsw/rx_data[107]$_DFFE_PP_/D
   hold partition to spine: worst 17.0 ps, u_cluster_0/u_srf/u_store_lane/data[10]$_DFF_P_/QN to u_spine_mem/st_data[10]$_DFF_P_/D
   setup spine to partition: worst 749.4 ps, scan_head_q[8]$_DFF_P_/QN to u_lsu/u_wr/u_w/u_store/g_entry[1].value[52]$_DFF_P_/SI
   hold spine to partition: worst 91.3 ps, u_spine_mem/st_data[359]$_DFF_P_/QN to u_lsu/u_lanes/store_word[103]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 344.8 ps, axi_wready to u_lsu/u_wr/u_w/skid[52]$_DFFE_PN_/D
   hold port to partition: worst 43.8 ps, axi_wready to u_lsu/u_wr/u_w/data[2]$_DFFE_PP_/D
   setup partition to port: worst 443.5 ps, u_lsu/u_rd/rready$_DFF_P_/QN to axi_rready
   hold partition to port: worst 114.8 ps, u_lsu/u_wr/u_w/data[144]$_DFFE_PP_/QN to axi_wlast
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func fast: PASS setup WNS 310.0 TNS 0.0, hold WNS 4.2 TNS 0.0 ps

flat-timing-shift-slow
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26496 scan flops, 1068 clock gates left free
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6411.2 ps, TNS 0.0 ps
   hold: WNS 23.6 ps, TNS 0.0 ps
   setup partition to spine: worst 9289.2 ps, u_cluster_0/u_comm/tx_data[17]$_DFF_P_/QN to u_xsw/rx_data[113]$_DFFE_PP_/D
   hold partition to spine: worst 106.7 ps, u_cluster_0/u_srf/u_store_lane/data[10]$_DFF_P_/QN to u_spine_mem/st_data[10]$_DFF_P_/D
   setup spine to partition: worst 9161.3 ps, scan_head_q[9]$_DFF_P_/QN to u_lsu/u_lanes/g_lane[0].u_store/g_entry[0].value[21]$_DFF_P_/SI
   hold spine to partition: worst 195.3 ps, u_spine_mem/st_data[359]$_DFF_P_/QN to u_lsu/u_lanes/store_word[103]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6411.2 ps, axi_arready to u_lsu/u_rd/u_ar/valid$_SDFFE_PP0P_/D
   hold port to partition: worst 105.1 ps, axi_awready to u_lsu/u_wr/u_aw/data[36]$_DFFE_PP_/D
   setup partition to port: worst 6542.7 ps, u_lsu/u_rd/rready$_DFF_P_/QN to axi_rready
   hold partition to port: worst 212.0 ps, u_lsu/u_wr/u_w/data[144]$_DFFE_PP_/QN to axi_wlast
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift slow: PASS setup WNS 6411.2 TNS 0.0, hold WNS 23.6 TNS 0.0 ps

flat-timing-shift-fast
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26496 scan flops, 1068 clock gates left free
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6649.3 ps, TNS 0.0 ps
   hold: WNS 4.2 ps, TNS 0.0 ps
   setup partition to spine: worst 9610.7 ps, u_cluster_0/u_comm/tx_data[11]$_DFF_P_/QN to u_xsw/rx_data[107]$_DFFE_PP_/D
   hold partition to spine: worst 17.0 ps, u_cluster_0/u_srf/u_store_lane/data[10]$_DFF_P_/QN to u_spine_mem/st_data[10]$_DFF_P_/D
   setup spine to partition: worst 9499.4 ps, scan_head_q[8]$_DFF_P_/QN to u_lsu/u_wr/u_w/u_store/g_entry[1].value[52]$_DFF_P_/SI
   hold spine to partition: worst 91.3 ps, u_spine_mem/st_data[359]$_DFF_P_/QN to u_lsu/u_lanes/store_word[103]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6649.3 ps, axi_wready to u_lsu/u_wr/u_w/skid[52]$_DFFE_PN_/D
   hold port to partition: worst 48.9 ps, axi_wready to u_lsu/u_wr/u_w/data[2]$_DFFE_PP_/D
   setup partition to port: worst 6755.9 ps, u_lsu/u_rd/rready$_DFF_P_/QN to axi_rready
   hold partition to port: worst 112.6 ps, u_lsu/u_wr/u_w/data[144]$_DFFE_PP_/QN to axi_wlast
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift fast: PASS setup WNS 6649.3 TNS 0.0, hold WNS 4.2 TNS 0.0 ps

clock-figures-slow
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   sinks: 26496 register and 26 macro clock pins
   PASS insertion delay          579.3 ps (limit 595 ps) at u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK
   FAIL skew                     136.6 ps (limit 100 ps) (u_cluster_1/ld_data_q[12]$_DFF_P_/CLK 442.7, u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK 579.3; late minus early 195.5)
   tap u_cluster_0    250.1 ps at 2 leaf pins inside,   241.9 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    249.7 ps at 2 leaf pins inside,   241.4 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    258.9 ps at 2 leaf pins inside,   250.6 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    258.9 ps at 2 leaf pins inside,   250.5 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          250.5 ps at 2 leaf pins inside,   245.5 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread       9.2 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 493.0 ps
   spine registers: 3235, mean arrival 488.0 ps
   all registers: mean arrival 492.4 ps
   spine tap u_taps/u_tap_host/u_buf: output 185.4 ps, 654 registers, mean 484.7 ps, from 470.8 to 507.8 ps
   PASS spine tap match            8.3 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 191.9 ps, 2581 registers, mean 488.9 ps, from 466.2 to 520.6 ps
   PASS spine tap match            4.1 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3235
   clock_figures func slow: FAIL

clock-figures-fast
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   sinks: 26496 register and 26 macro clock pins
   PASS insertion delay          380.8 ps (limit 595 ps) at u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK
   PASS skew                      97.7 ps (limit 100 ps) (u_cluster_1/uop_q[66]$_DFF_P_/CLK 283.1, u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK 380.8; late minus early 135.5)
   tap u_cluster_0    157.4 ps at 2 leaf pins inside,   149.0 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    157.2 ps at 2 leaf pins inside,   148.8 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    165.2 ps at 2 leaf pins inside,   156.8 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    165.3 ps at 2 leaf pins inside,   156.8 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          161.6 ps at 2 leaf pins inside,   156.3 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread       8.1 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 310.4 ps
   spine registers: 3235, mean arrival 315.9 ps
   all registers: mean arrival 311.1 ps
   spine tap u_taps/u_tap_host/u_buf: output 121.2 ps, 654 registers, mean 307.3 ps, from 294.4 to 326.9 ps
   PASS spine tap match            3.1 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 127.4 ps, 2581 registers, mean 318.1 ps, from 299.0 to 348.9 ps
   PASS spine tap match            7.7 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3235
   clock_figures func fast: PASS

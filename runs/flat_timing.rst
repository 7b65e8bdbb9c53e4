Flat timing and clock figures, top run 12 (2026-12-22)
=======================================================

``make flat-timing`` and ``make clock-figures`` (scripts/flat_timing.tcl,
scripts/clock_figures.tcl) in sta, on the final netlists and SPEF of top run
12 after its routed-database ECO and of cluster and lsu run 13 after theirs,
from their own build folders. Top run 12 was placed, balanced and routed
against the views of those same routed partitions. The last lines of each
session follow, unedited.

Setup and hold pass in func and shift at SS and FF: the worst setup is
+3.4 ps at SS and the worst hold +6.7 ps at FF (top run 10 on partitions
run 12: -2.3 and -1.4 ps inside the clusters). Of the clock figures, flat
insertion now passes at SS (579.2 ps against 595 ps; run 10 625.7 ps) and
at FF (380.7 ps), and so do the partition taps (9.2 and 8.1 ps), the host
tap (8.3 and 3.1 ps) and skew at FF (97.7 ps). Two figures fail at SS:

- Skew 138.6 ps against 100 ps (run 10 165.4 ps): the earliest clock pin is
  a spine register of the spine tap (``u_spine_uop/north_data[112]``,
  440.6 ps) and the latest a gated store entry of the load-store unit's lane
  0 (``g_entry[11].value[9]``, 579.2 ps).
- The spine tap's mean sink arrival is 29.7 ps from the partitions' mean,
  against 25 ps (7.2 ps at FF). The tap report's estimate from the views
  reads 3.1 ps there (runs/array/taps.rst), so the views' mid-tree figure
  does not stand for the partitions' mean at SS.

flat-timing-func-slow
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 3.4 ps, TNS 0.0 ps
   hold: WNS 11.9 ps, TNS 0.0 ps
   setup partition to spine: worst 516.4 ps, u_cluster_0/u_comm/tx_data[17]$_DFF_P_/QN to u_xsw/rx_data[113]$_DFFE_PP_/D
   hold partition to spine: worst 132.3 ps, u_cluster_0/u_srf/u_store_lane/data[10]$_DFF_P_/QN to u_spine_mem/st_data[10]$_DFF_P_/D
   setup spine to partition: worst 411.3 ps, scan_head_q[9]$_DFF_P_/QN to u_lsu/u_lanes/g_lane[0].u_store/g_entry[0].value[21]$_DFF_P_/SI
   hold spine to partition: worst 172.4 ps, u_spine_mem/st_data[359]$_DFF_P_/QN to u_lsu/u_lanes/store_word[103]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 100.2 ps, axi_arready to u_lsu/u_rd/u_ar/valid$_SDFFE_PP0P_/D
   hold port to partition: worst 104.0 ps, axi_awready to u_lsu/u_wr/u_aw/data[36]$_DFFE_PP_/D
   setup partition to port: worst 239.5 ps, u_lsu/u_rd/rready$_DFF_P_/QN to axi_rready
   hold partition to port: worst 207.2 ps, u_lsu/u_wr/u_w/data[144]$_DFFE_PP_/QN to axi_wlast
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func slow: PASS setup WNS 3.4 TNS 0.0, hold WNS 11.9 TNS 0.0 ps

flat-timing-func-fast
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 323.8 ps, TNS 0.0 ps
   hold: WNS 6.7 ps, TNS 0.0 ps
   setup partition to spine: worst 847.6 ps, u_cluster_0/u_comm/tx_data[11]$_DFF_P_/QN to u_xsw/rx_data[107]$_DFFE_PP_/D
   hold partition to spine: worst 31.9 ps, u_cluster_0/u_srf/u_store_lane/data[10]$_DFF_P_/QN to u_spine_mem/st_data[10]$_DFF_P_/D
   setup spine to partition: worst 749.4 ps, scan_head_q[8]$_DFF_P_/QN to u_lsu/u_wr/u_w/u_store/g_entry[1].value[52]$_DFF_P_/SI
   hold spine to partition: worst 78.0 ps, u_spine_mem/st_data[359]$_DFF_P_/QN to u_lsu/u_lanes/store_word[103]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 345.8 ps, axi_wready to u_lsu/u_wr/u_w/skid[52]$_DFFE_PN_/D
   hold port to partition: worst 42.1 ps, axi_wready to u_lsu/u_wr/u_w/data[2]$_DFFE_PP_/D
   setup partition to port: worst 442.5 ps, u_lsu/u_rd/rready$_DFF_P_/QN to axi_rready
   hold partition to port: worst 116.5 ps, u_lsu/u_wr/u_w/data[144]$_DFFE_PP_/QN to axi_wlast
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func fast: PASS setup WNS 323.8 TNS 0.0, hold WNS 6.7 TNS 0.0 ps

flat-timing-shift-slow
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26496 scan flops, 1068 clock gates left free
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6431.8 ps, TNS 0.0 ps
   hold: WNS 11.9 ps, TNS 0.0 ps
   setup partition to spine: worst 9266.4 ps, u_cluster_0/u_comm/tx_data[17]$_DFF_P_/QN to u_xsw/rx_data[113]$_DFFE_PP_/D
   hold partition to spine: worst 132.3 ps, u_cluster_0/u_srf/u_store_lane/data[10]$_DFF_P_/QN to u_spine_mem/st_data[10]$_DFF_P_/D
   setup spine to partition: worst 9161.3 ps, scan_head_q[9]$_DFF_P_/QN to u_lsu/u_lanes/g_lane[0].u_store/g_entry[0].value[21]$_DFF_P_/SI
   hold spine to partition: worst 172.4 ps, u_spine_mem/st_data[359]$_DFF_P_/QN to u_lsu/u_lanes/store_word[103]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6431.8 ps, axi_arready to u_lsu/u_rd/u_ar/valid$_SDFFE_PP0P_/D
   hold port to partition: worst 87.1 ps, axi_awready to u_lsu/u_wr/u_aw/data[36]$_DFFE_PP_/D
   setup partition to port: worst 6522.1 ps, u_lsu/u_rd/rready$_DFF_P_/QN to axi_rready
   hold partition to port: worst 230.0 ps, u_lsu/u_wr/u_w/data[144]$_DFFE_PP_/QN to axi_wlast
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift slow: PASS setup WNS 6431.8 TNS 0.0, hold WNS 11.9 TNS 0.0 ps

flat-timing-shift-fast
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26496 scan flops, 1068 clock gates left free
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6661.6 ps, TNS 0.0 ps
   hold: WNS 6.7 ps, TNS 0.0 ps
   setup partition to spine: worst 9597.6 ps, u_cluster_0/u_comm/tx_data[11]$_DFF_P_/QN to u_xsw/rx_data[107]$_DFFE_PP_/D
   hold partition to spine: worst 31.9 ps, u_cluster_0/u_srf/u_store_lane/data[10]$_DFF_P_/QN to u_spine_mem/st_data[10]$_DFF_P_/D
   setup spine to partition: worst 9499.4 ps, scan_head_q[8]$_DFF_P_/QN to u_lsu/u_wr/u_w/u_store/g_entry[1].value[52]$_DFF_P_/SI
   hold spine to partition: worst 78.0 ps, u_spine_mem/st_data[359]$_DFF_P_/QN to u_lsu/u_lanes/store_word[103]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6661.6 ps, axi_wready to u_lsu/u_wr/u_w/skid[52]$_DFFE_PN_/D
   hold port to partition: worst 38.8 ps, axi_wready to u_lsu/u_wr/u_w/data[2]$_DFFE_PP_/D
   setup partition to port: worst 6743.5 ps, u_lsu/u_rd/rready$_DFF_P_/QN to axi_rready
   hold partition to port: worst 122.7 ps, u_lsu/u_wr/u_w/data[144]$_DFFE_PP_/QN to axi_wlast
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift fast: PASS setup WNS 6661.6 TNS 0.0, hold WNS 6.7 TNS 0.0 ps

clock-figures-slow
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   sinks: 26496 register and 26 macro clock pins
   PASS insertion delay          579.2 ps (limit 595 ps) at u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK
   FAIL skew                     138.6 ps (limit 100 ps) (u_spine_uop/north_data[112]$_DFF_P_/CLK 440.6, u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK 579.2; late minus early 195.4)
   tap u_cluster_0    250.1 ps at 2 leaf pins inside,   241.8 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    249.7 ps at 2 leaf pins inside,   241.4 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    258.9 ps at 2 leaf pins inside,   250.6 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    258.8 ps at 2 leaf pins inside,   250.5 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          250.5 ps at 2 leaf pins inside,   245.4 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread       9.2 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 492.9 ps
   spine registers: 3235, mean arrival 467.5 ps
   all registers: mean arrival 489.8 ps
   spine tap u_taps/u_tap_host/u_buf: output 185.3 ps, 654 registers, mean 484.6 ps, from 470.7 to 507.7 ps
   PASS spine tap match            8.3 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 191.8 ps, 2581 registers, mean 463.2 ps, from 440.6 to 495.0 ps
   FAIL spine tap match           29.7 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3235
   clock_figures func slow: FAIL

clock-figures-fast
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   sinks: 26496 register and 26 macro clock pins
   PASS insertion delay          380.7 ps (limit 595 ps) at u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK
   PASS skew                      97.7 ps (limit 100 ps) (u_cluster_1/uop_q[66]$_DFF_P_/CLK 283.0, u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK 380.7; late minus early 135.4)
   tap u_cluster_0    157.4 ps at 2 leaf pins inside,   149.0 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    157.2 ps at 2 leaf pins inside,   148.7 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    165.2 ps at 2 leaf pins inside,   156.8 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    165.2 ps at 2 leaf pins inside,   156.7 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          161.6 ps at 2 leaf pins inside,   156.3 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread       8.1 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 310.4 ps
   spine registers: 3235, mean arrival 304.0 ps
   all registers: mean arrival 309.6 ps
   spine tap u_taps/u_tap_host/u_buf: output 121.2 ps, 654 registers, mean 307.2 ps, from 294.4 to 326.8 ps
   PASS spine tap match            3.1 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 127.3 ps, 2581 registers, mean 303.1 ps, from 284.1 to 334.0 ps
   PASS spine tap match            7.2 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3235
   clock_figures func fast: PASS


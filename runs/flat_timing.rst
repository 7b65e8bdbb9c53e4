Flat timing and clock figures, pass of 2026-12-21
=================================================

``make flat-timing-MODE-CORNER`` and ``make clock-figures-CORNER`` (scripts/flat_timing.tcl,
scripts/clock_figures.tcl) in sta, on the final netlists and SPEF of top run 7 and of
cluster and lsu run 10. Top run 7 was placed and its tree built against the partitions'
clock-tree views, so its spine taps are matched to latencies that the routed partitions
exceed. The last lines of each session follow, unedited apart from dropped Liberty warnings.

flat-timing-func-slow
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1999 without), 0 partially unannotated
   clock pins: 26507 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS -139.6 ps, TNS -210.5 ps
   hold: WNS -139.6 ps, TNS -8960.2 ps
   setup partition to spine: worst 406.1 ps, u_cluster_0/u_comm/tx_data[22]$_DFF_P_/QN to u_xsw/rx_data[86]$_DFFE_PP_/D
   hold partition to spine: worst 186.6 ps, u_cluster_2/u_srf/u_store_lane/data[5]$_DFF_P_/QN to u_spine_mem/st_data[69]$_DFF_P_/D
   setup spine to partition: worst 553.5 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_1/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 27.3 ps, u_spine_mem/ix_data[340]$_DFF_P_/QN to u_lsu/u_lanes/index_word[84]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst -139.6 ps, scan_in[8] to u_lsu/u_wr/u_w/data[35]$_DFFE_PP_/SI
   hold port to partition: worst 66.9 ps, axi_wready to u_lsu/u_wr/u_w/data[128]$_SDFFCE_PP0P_/D
   setup partition to port: worst 169.4 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 244.3 ps, u_lsu/u_wr/u_aw/data[2]$_DFFE_PP_/QN to axi_awaddr[2]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func slow: FAIL setup WNS -139.6 TNS -210.5, hold WNS -139.6 TNS -8960.2 ps; setup WNS -139.6 ps; hold WNS -139.6 ps

flat-timing-func-fast
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1999 without), 0 partially unannotated
   clock pins: 26507 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 96.1 ps, TNS 0.0 ps
   hold: WNS -158.5 ps, TNS -45536.8 ps
   setup partition to spine: worst 766.2 ps, u_cluster_0/u_comm/tx_data[22]$_DFF_P_/QN to u_xsw/rx_data[86]$_DFFE_PP_/D
   hold partition to spine: worst 74.3 ps, u_cluster_2/u_srf/u_store_lane/data[5]$_DFF_P_/QN to u_spine_mem/st_data[69]$_DFF_P_/D
   setup spine to partition: worst 824.3 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_1/rst_n_q$_DFF_P_/D
   hold spine to partition: worst -53.1 ps, u_spine_mem/ix_data[340]$_DFF_P_/QN to u_lsu/u_lanes/index_word[84]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 96.1 ps, scan_in[8] to u_lsu/u_wr/u_w/data[35]$_DFFE_PP_/SI
   hold port to partition: worst 23.4 ps, axi_awready to u_lsu/u_wr/u_aw/taken$_SDFF_PP0_/D
   setup partition to port: worst 410.8 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 116.3 ps, u_lsu/u_wr/u_aw/data[2]$_DFFE_PP_/QN to axi_awaddr[2]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func fast: FAIL setup WNS 96.1 TNS 0.0, hold WNS -158.5 TNS -45536.8 ps; hold WNS -158.5 ps

flat-timing-shift-slow
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1999 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26485 scan flops, 540 clock gates left free
   clock pins: 26507 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6380.0 ps, TNS 0.0 ps
   hold: WNS -139.6 ps, TNS -8968.0 ps
   setup partition to spine: worst 9156.1 ps, u_cluster_0/u_comm/tx_data[22]$_DFF_P_/QN to u_xsw/rx_data[86]$_DFFE_PP_/D
   hold partition to spine: worst 186.6 ps, u_cluster_2/u_srf/u_store_lane/data[5]$_DFF_P_/QN to u_spine_mem/st_data[69]$_DFF_P_/D
   setup spine to partition: worst 9303.5 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_1/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 27.3 ps, u_spine_mem/ix_data[340]$_DFF_P_/QN to u_lsu/u_lanes/index_word[84]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6380.0 ps, scan_in[8] to u_lsu/u_wr/u_w/data[35]$_DFFE_PP_/SI
   hold port to partition: worst -7.7 ps, axi_wready to u_lsu/u_wr/u_w/data[128]$_SDFFCE_PP0P_/D
   setup partition to port: worst 6383.8 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 324.3 ps, u_lsu/u_wr/u_aw/data[2]$_DFFE_PP_/QN to axi_awaddr[2]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift slow: FAIL setup WNS 6380.0 TNS 0.0, hold WNS -139.6 TNS -8968.0 ps; hold WNS -139.6 ps

flat-timing-shift-fast
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1999 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26485 scan flops, 540 clock gates left free
   clock pins: 26507 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6580.4 ps, TNS 0.0 ps
   hold: WNS -158.5 ps, TNS -45615.1 ps
   setup partition to spine: worst 9516.2 ps, u_cluster_0/u_comm/tx_data[22]$_DFF_P_/QN to u_xsw/rx_data[86]$_DFFE_PP_/D
   hold partition to spine: worst 74.3 ps, u_cluster_2/u_srf/u_store_lane/data[5]$_DFF_P_/QN to u_spine_mem/st_data[69]$_DFF_P_/D
   setup spine to partition: worst 9574.3 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_1/rst_n_q$_DFF_P_/D
   hold spine to partition: worst -53.1 ps, u_spine_mem/ix_data[340]$_DFF_P_/QN to u_lsu/u_lanes/index_word[84]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6580.4 ps, scan_in[8] to u_lsu/u_wr/u_w/data[35]$_DFFE_PP_/SI
   hold port to partition: worst -21.2 ps, axi_awready to u_lsu/u_wr/u_aw/taken$_SDFF_PP0_/D
   setup partition to port: worst 6663.3 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 163.7 ps, u_lsu/u_wr/u_aw/data[2]$_DFFE_PP_/QN to axi_awaddr[2]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift fast: FAIL setup WNS 6580.4 TNS 0.0, hold WNS -158.5 TNS -45615.1 ps; hold WNS -158.5 ps

clock-figures-slow
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1999 without), 0 partially unannotated
   clock pins: 26507 reached by clk, 0 not reached
   sinks: 26485 register and 26 macro clock pins
   FAIL insertion delay          738.1 ps (limit 595 ps) at u_lsu/u_lanes/g_lane[2].u_index/g_entry[7].value[13]$_DFF_P_/CLK
   FAIL skew                     341.3 ps (limit 100 ps) (u_taps/cluster_busy_q[1]$_SDFF_PN0_/CLK 396.9, u_lsu/u_lanes/g_lane[2].u_index/g_entry[7].value[13]$_DFF_P_/CLK 738.1; late m
   tap u_cluster_0    248.9 ps at 2 leaf pins inside,   242.8 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    248.1 ps at 2 leaf pins inside,   242.5 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    255.8 ps at 2 leaf pins inside,   250.1 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    255.1 ps at 2 leaf pins inside,   249.4 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          246.3 ps at 2 leaf pins inside,   242.1 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread       9.5 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 525.6 ps
   spine registers: 3224, mean arrival 423.3 ps
   all registers: mean arrival 513.1 ps
   spine tap u_taps/u_tap_host/u_buf: output 184.9 ps, 643 registers, mean 427.8 ps, from 396.9 to 471.5 ps
   FAIL spine tap match           97.8 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 199.1 ps, 2581 registers, mean 422.2 ps, from 403.7 to 444.5 ps
   FAIL spine tap match          103.4 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3224
   clock_figures func slow: FAIL

clock-figures-fast
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1999 without), 0 partially unannotated
   clock pins: 26507 reached by clk, 0 not reached
   sinks: 26485 register and 26 macro clock pins
   PASS insertion delay          529.6 ps (limit 595 ps) at u_lsu/u_lanes/g_lane[2].u_index/g_entry[7].value[13]$_DFF_P_/CLK
   FAIL skew                     272.6 ps (limit 100 ps) (u_host/store_stride[8]$_SDFFE_PN0P_/CLK 257.0, u_lsu/u_lanes/g_lane[2].u_index/g_entry[7].value[13]$_DFF_P_/CLK 529.6; late m
   tap u_cluster_0    156.5 ps at 2 leaf pins inside,   150.3 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    156.0 ps at 2 leaf pins inside,   150.2 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    162.5 ps at 2 leaf pins inside,   156.6 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    161.9 ps at 2 leaf pins inside,   156.1 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          158.6 ps at 2 leaf pins inside,   154.2 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread       6.5 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 338.3 ps
   spine registers: 3224, mean arrival 276.9 ps
   all registers: mean arrival 330.8 ps
   spine tap u_taps/u_tap_host/u_buf: output 121.4 ps, 643 registers, mean 277.6 ps, from 257.0 to 315.5 ps
   FAIL spine tap match           60.7 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 129.1 ps, 2581 registers, mean 276.8 ps, from 260.0 to 300.9 ps
   FAIL spine tap match           61.5 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3224
   clock_figures func fast: FAIL

Flat timing and clock figures, pass of 2026-12-21 (top run 8)
=============================================================

``make flat-timing`` and ``make clock-figures`` (scripts/flat_timing.tcl,
scripts/clock_figures.tcl) in sta, on the final netlists and SPEF of top run 8 and of
cluster and lsu run 10 (``FLAT_CLUSTER_NETLIST``, ``FLAT_LSU_NETLIST``,
``FLAT_CLUSTER_SPEF`` and ``FLAT_LSU_SPEF`` pointed at a copy of run 10's results,
since the partitions' run 11 was under way in their build folders). Top run 8 was
placed, balanced and routed against the views of those same routed partitions. The
last lines of each session follow, unedited apart from dropped Liberty warnings.

flat-timing-func-slow
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (2000 without), 0 partially unannotated
   clock pins: 26507 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS -103.6 ps, TNS -155.6 ps
   hold: WNS -139.6 ps, TNS -8960.2 ps
   setup partition to spine: worst 486.5 ps, u_cluster_0/u_comm/tx_data[28]$_DFF_P_/QN to u_xsw/rx_data[124]$_DFFE_PP_/D
   hold partition to spine: worst 50.3 ps, u_cluster_0/u_srf/u_index_buffer/head_half$_SDFFCE_PP0P_/QN to u_host/ucode_stage[93]$_SDFFE_PN0P_/SI
   setup spine to partition: worst 220.9 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_1/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 117.4 ps, u_spine_mem/ix_data[340]$_DFF_P_/QN to u_lsu/u_lanes/index_word[84]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst -103.6 ps, scan_in[10] to u_lsu/u_lanes/g_lane[0].u_store/g_entry[14].value[8]$_DFF_P_/SI
   hold port to partition: worst 77.7 ps, axi_wready to u_lsu/u_wr/u_w/data[128]$_SDFFCE_PP0P_/D
   setup partition to port: worst 185.8 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 231.2 ps, u_lsu/u_wr/u_aw/data[2]$_DFFE_PP_/QN to axi_awaddr[2]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func slow: FAIL setup WNS -103.6 TNS -155.6, hold WNS -139.6 TNS -8960.2 ps; setup WNS -103.6 ps; hold WNS -139.6 ps

flat-timing-func-fast
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (2000 without), 0 partially unannotated
   clock pins: 26507 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 114.1 ps, TNS 0.0 ps
   hold: WNS -158.5 ps, TNS -45363.6 ps
   setup partition to spine: worst 821.8 ps, u_cluster_0/u_comm/tx_data[30]$_DFF_P_/QN to u_xsw/rx_data[126]$_DFFE_PP_/D
   hold partition to spine: worst -5.4 ps, u_cluster_3/u_srf/u_store_lane/data[5]$_DFF_P_/QN to u_spine_mem/st_data[101]$_DFF_P_/D
   setup spine to partition: worst 597.8 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_1/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 1.7 ps, u_spine_mem/ix_data[340]$_DFF_P_/QN to u_lsu/u_lanes/index_word[84]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 114.1 ps, scan_in[10] to u_lsu/u_lanes/g_lane[0].u_store/g_entry[14].value[8]$_DFF_P_/SI
   hold port to partition: worst 29.7 ps, axi_awready to u_lsu/u_wr/u_aw/taken$_SDFF_PP0_/D
   setup partition to port: worst 419.6 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 107.5 ps, u_lsu/u_wr/u_aw/data[2]$_DFFE_PP_/QN to axi_awaddr[2]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func fast: FAIL setup WNS 114.1 TNS 0.0, hold WNS -158.5 TNS -45363.6 ps; hold WNS -158.5 ps

flat-timing-shift-slow
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (2000 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26485 scan flops, 540 clock gates left free
   clock pins: 26507 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6312.3 ps, TNS 0.0 ps
   hold: WNS -139.6 ps, TNS -8960.2 ps
   setup partition to spine: worst 9236.5 ps, u_cluster_0/u_comm/tx_data[28]$_DFF_P_/QN to u_xsw/rx_data[124]$_DFFE_PP_/D
   hold partition to spine: worst 50.3 ps, u_cluster_0/u_srf/u_index_buffer/head_half$_SDFFCE_PP0P_/QN to u_host/ucode_stage[93]$_SDFFE_PN0P_/SI
   setup spine to partition: worst 8970.9 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_1/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 117.4 ps, u_spine_mem/ix_data[340]$_DFF_P_/QN to u_lsu/u_lanes/index_word[84]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6312.3 ps, scan_in[10] to u_lsu/u_lanes/g_lane[0].u_store/g_entry[14].value[8]$_DFF_P_/SI
   hold port to partition: worst 95.2 ps, axi_wready to u_lsu/u_wr/u_w/data[128]$_SDFFCE_PP0P_/D
   setup partition to port: worst 6504.0 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 219.0 ps, u_lsu/u_wr/u_aw/data[2]$_DFFE_PP_/QN to axi_awaddr[2]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift slow: FAIL setup WNS 6312.3 TNS 0.0, hold WNS -139.6 TNS -8960.2 ps; hold WNS -139.6 ps

flat-timing-shift-fast
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (2000 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26485 scan flops, 540 clock gates left free
   clock pins: 26507 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6534.0 ps, TNS 0.0 ps
   hold: WNS -158.5 ps, TNS -45363.6 ps
   setup partition to spine: worst 9571.8 ps, u_cluster_0/u_comm/tx_data[30]$_DFF_P_/QN to u_xsw/rx_data[126]$_DFFE_PP_/D
   hold partition to spine: worst -5.4 ps, u_cluster_3/u_srf/u_store_lane/data[5]$_DFF_P_/QN to u_spine_mem/st_data[101]$_DFF_P_/D
   setup spine to partition: worst 9347.8 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_1/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 1.7 ps, u_spine_mem/ix_data[340]$_DFF_P_/QN to u_lsu/u_lanes/index_word[84]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6534.0 ps, scan_in[10] to u_lsu/u_lanes/g_lane[0].u_store/g_entry[14].value[8]$_DFF_P_/SI
   hold port to partition: worst 41.6 ps, axi_awready to u_lsu/u_wr/u_aw/taken$_SDFF_PP0_/D
   setup partition to port: worst 6736.5 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 98.4 ps, u_lsu/u_wr/u_aw/data[2]$_DFFE_PP_/QN to axi_awaddr[2]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift fast: FAIL setup WNS 6534.0 TNS 0.0, hold WNS -158.5 TNS -45363.6 ps; hold WNS -158.5 ps

clock-figures-slow
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (2000 without), 0 partially unannotated
   clock pins: 26507 reached by clk, 0 not reached
   sinks: 26485 register and 26 macro clock pins
   FAIL insertion delay          755.2 ps (limit 595 ps) at u_lsu/u_lanes/g_lane[2].u_index/g_entry[7].value[13]$_DFF_P_/CLK
   FAIL skew                     281.9 ps (limit 100 ps) (u_cluster_1/u_srf/g_output[1].u_buffer/g_slot[2].slot_low[31]$_DFF_P_/CLK 473.3, u_lsu/u_lanes/g_lane[2].u_index/g_entry[7].value[13]$_DFF_P_/CLK 755.2; late minus early 345.5)
   tap u_cluster_0    267.3 ps at 2 leaf pins inside,   261.5 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    266.5 ps at 2 leaf pins inside,   260.9 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    276.7 ps at 2 leaf pins inside,   270.9 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    275.3 ps at 2 leaf pins inside,   269.6 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          263.4 ps at 2 leaf pins inside,   259.2 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread      13.3 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 544.4 ps
   spine registers: 3224, mean arrival 560.6 ps
   all registers: mean arrival 546.3 ps
   spine tap u_taps/u_tap_host/u_buf: output 196.6 ps, 643 registers, mean 587.2 ps, from 565.8 to 616.1 ps
   FAIL spine tap match           42.9 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 202.5 ps, 2581 registers, mean 554.0 ps, from 526.6 to 593.7 ps
   PASS spine tap match            9.7 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3224
   clock_figures func slow: FAIL

clock-figures-fast
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (2000 without), 0 partially unannotated
   clock pins: 26507 reached by clk, 0 not reached
   sinks: 26485 register and 26 macro clock pins
   PASS insertion delay          546.0 ps (limit 595 ps) at u_lsu/u_lanes/g_lane[2].u_index/g_entry[7].value[13]$_DFF_P_/CLK
   FAIL skew                     245.1 ps (limit 100 ps) (u_cluster_1/u_srf/g_output[1].u_buffer/g_slot[2].slot_low[31]$_DFF_P_/CLK 300.8, u_lsu/u_lanes/g_lane[2].u_index/g_entry[7].value[13]$_DFF_P_/CLK 546.0; late minus early 285.0)
   tap u_cluster_0    172.5 ps at 2 leaf pins inside,   166.5 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    171.9 ps at 2 leaf pins inside,   166.1 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    181.1 ps at 2 leaf pins inside,   175.2 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    179.9 ps at 2 leaf pins inside,   174.1 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          174.9 ps at 2 leaf pins inside,   170.5 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread       9.2 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 355.2 ps
   spine registers: 3224, mean arrival 367.1 ps
   all registers: mean arrival 356.6 ps
   spine tap u_taps/u_tap_host/u_buf: output 132.5 ps, 643 registers, mean 377.3 ps, from 356.0 to 403.8 ps
   PASS spine tap match           22.2 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 138.0 ps, 2581 registers, mean 364.5 ps, from 339.6 to 404.5 ps
   PASS spine tap match            9.4 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3224
   clock_figures func fast: FAIL


Flat timing and clock figures, pass of 2026-12-21 (top run 9)
=============================================================

``make flat-timing`` and ``make clock-figures`` (scripts/flat_timing.tcl,
scripts/clock_figures.tcl) in sta, on the final netlists and SPEF of top run 9 and
of cluster and lsu run 12, from their own build folders. Top run 9 was placed,
balanced and routed against the views of those same routed partitions. The last
lines of each session follow, unedited apart from dropped Liberty warnings.

Against top run 8 on partitions run 10, setup at SS went from -103.6 to -2.3 ps,
hold at FF from -158.5 to -5.2 ps, insertion at SS from 755.2 to 634.7 ps, skew
from 281.9 to 172.3 ps at SS and from 245.1 to 139.3 ps at FF, and the host tap
from 42.9 to 4.4 ps off the partitions' mean. The scan inputs now start at a
head register, so they no longer bind. What is left:

- Setup at SS, four endpoints at -2.3 ps: the same bank write inside each
  cluster (``g_output[0].u_buffer/drain_slot[1]`` to ``g_bank[2].u_bank/u_ram``),
  which meets setup in the cluster's own sign-off run.
- Hold at FF, five endpoints (TNS -10.9 ps): one scan link from
  ``u_spine_mem/st_valid[8]`` to ``u_host/write_error_q`` at -5.2 ps, and in each
  cluster ``g_output[0].u_buffer/push_left[2]`` to
  ``g_output[1].u_buffer/g_slot[1].slot_low[22]`` at -1.4 ps.
- The partitions' own sign-off runs fail hold at their input registers
  (cluster -15.4 ps, lsu -36.1 ps), where the input is timed against the port
  budget. Flat timing, with the spine registers that really drive them, has
  no miss on those paths.
- Insertion and skew: the lsu's register-file read clocks and gated store
  entries arrive last (634.7 ps at SS), the clusters' stream-buffer fill slots
  first.

flat-timing-func-slow
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1907 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS -2.3 ps, TNS -9.4 ps
   hold: WNS 3.8 ps, TNS 0.0 ps
   setup partition to spine: worst 465.4 ps, u_cluster_0/u_comm/tx_data[25]$_DFF_P_/QN to u_xsw/rx_data[89]$_DFFE_PP_/D
   hold partition to spine: worst 85.9 ps, u_cluster_1/u_srf/u_index_lane/data[7]$_DFF_P_/QN to u_spine_mem/ix_data[39]$_DFF_P_/D
   setup spine to partition: worst 413.8 ps, scan_head_9/QN to u_lsu/u_lanes/g_lane[0].u_store/g_entry[10].value[20]$_DFF_P_/SI
   hold spine to partition: worst 151.4 ps, u_spine_mem/ix_data[348]$_DFF_P_/QN to u_lsu/u_lanes/index_word[92]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 120.3 ps, axi_rdata[11] to u_lsu/u_rd/r_data[11]$_DFF_P_/D
   hold port to partition: worst 82.0 ps, axi_wready to u_lsu/u_wr/u_w/skid[35]$_DFFE_PN_/D
   setup partition to port: worst 233.3 ps, u_lsu/u_wr/u_w/data[47]$_DFFE_PP_/QN to axi_wdata[47]
   hold partition to port: worst 249.2 ps, u_lsu/u_rd/u_ar/data[23]$_DFFE_PP_/QN to axi_araddr[23]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func slow: FAIL setup WNS -2.3 TNS -9.4, hold WNS 3.8 TNS 0.0 ps; setup WNS -2.3 ps

flat-timing-func-fast
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1907 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 305.3 ps, TNS 0.0 ps
   hold: WNS -5.2 ps, TNS -10.9 ps
   setup partition to spine: worst 793.1 ps, u_cluster_0/u_comm/tx_data[25]$_DFF_P_/QN to u_xsw/rx_data[89]$_DFFE_PP_/D
   hold partition to spine: worst 9.0 ps, u_lsu/u_wr/error$_SDFF_PP0_/QN to u_host/write_error_q$_SDFF_PN0_/D
   setup spine to partition: worst 778.2 ps, scan_head_8/QN to u_lsu/u_wr/u_w/u_store/g_entry[1].value[49]$_DFF_P_/SI
   hold spine to partition: worst 52.5 ps, u_spine_mem/st_data[318]$_DFF_P_/QN to u_lsu/u_lanes/store_word[62]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 364.8 ps, axi_arready to u_lsu/u_rd/u_ar/data[19]$_DFFE_PP_/D
   hold port to partition: worst 31.0 ps, axi_wready to u_lsu/u_wr/u_w/data[21]$_DFFE_PP_/D
   setup partition to port: worst 449.4 ps, u_lsu/u_wr/u_w/data[144]$_DFFE_PP_/QN to axi_wlast
   hold partition to port: worst 121.7 ps, u_lsu/u_rd/u_ar/data[23]$_DFFE_PP_/QN to axi_araddr[23]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func fast: FAIL setup WNS 305.3 TNS 0.0, hold WNS -5.2 TNS -10.9 ps; hold WNS -5.2 ps

flat-timing-shift-slow
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1907 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26496 scan flops, 540 clock gates left free
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6439.0 ps, TNS 0.0 ps
   hold: WNS 3.8 ps, TNS 0.0 ps
   setup partition to spine: worst 9215.4 ps, u_cluster_0/u_comm/tx_data[25]$_DFF_P_/QN to u_xsw/rx_data[89]$_DFFE_PP_/D
   hold partition to spine: worst 85.9 ps, u_cluster_1/u_srf/u_index_lane/data[7]$_DFF_P_/QN to u_spine_mem/ix_data[39]$_DFF_P_/D
   setup spine to partition: worst 9163.8 ps, scan_head_9/QN to u_lsu/u_lanes/g_lane[0].u_store/g_entry[10].value[20]$_DFF_P_/SI
   hold spine to partition: worst 151.4 ps, u_spine_mem/ix_data[348]$_DFF_P_/QN to u_lsu/u_lanes/index_word[92]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6439.0 ps, axi_rdata[11] to u_lsu/u_rd/r_data[11]$_DFF_P_/D
   hold port to partition: worst 77.3 ps, axi_wready to u_lsu/u_wr/u_w/skid[35]$_DFFE_PN_/D
   setup partition to port: worst 6528.7 ps, u_lsu/u_wr/u_w/data[47]$_DFFE_PP_/QN to axi_wdata[47]
   hold partition to port: worst 259.1 ps, u_lsu/u_rd/u_ar/data[23]$_DFFE_PP_/QN to axi_araddr[23]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift slow: PASS setup WNS 6439.0 TNS 0.0, hold WNS 3.8 TNS 0.0 ps

flat-timing-shift-fast
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1907 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26496 scan flops, 540 clock gates left free
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6679.0 ps, TNS 0.0 ps
   hold: WNS -5.2 ps, TNS -10.9 ps
   setup partition to spine: worst 9543.1 ps, u_cluster_0/u_comm/tx_data[25]$_DFF_P_/QN to u_xsw/rx_data[89]$_DFFE_PP_/D
   hold partition to spine: worst 9.0 ps, u_lsu/u_wr/error$_SDFF_PP0_/QN to u_host/write_error_q$_SDFF_PN0_/D
   setup spine to partition: worst 9528.2 ps, scan_head_8/QN to u_lsu/u_wr/u_w/u_store/g_entry[1].value[49]$_DFF_P_/SI
   hold spine to partition: worst 52.5 ps, u_spine_mem/st_data[318]$_DFF_P_/QN to u_lsu/u_lanes/store_word[62]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6679.0 ps, axi_arready to u_lsu/u_rd/u_ar/data[19]$_DFFE_PP_/D
   hold port to partition: worst 30.7 ps, axi_wready to u_lsu/u_wr/u_w/data[21]$_DFFE_PP_/D
   setup partition to port: worst 6752.2 ps, u_lsu/u_wr/u_w/data[144]$_DFFE_PP_/QN to axi_wlast
   hold partition to port: worst 124.8 ps, u_lsu/u_rd/u_ar/data[23]$_DFFE_PP_/QN to axi_araddr[23]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift fast: FAIL setup WNS 6679.0 TNS 0.0, hold WNS -5.2 TNS -10.9 ps; hold WNS -5.2 ps

clock-figures-slow
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1907 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   sinks: 26496 register and 26 macro clock pins
   FAIL insertion delay          634.7 ps (limit 595 ps) at u_lsu/u_wr/u_buffer_low/u_ram/rclk
   FAIL skew                     172.3 ps (limit 100 ps) (u_cluster_1/u_srf/g_input[1].u_buffer/fill_slot[0]$_SDFFCE_PP0P_/CLK 446.7, u_lsu/u_lanes/store_word[49]$_DFF_P_/CLK 619.0; late minus early 230.7)
   tap u_cluster_0    250.0 ps at 2 leaf pins inside,   243.9 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    249.5 ps at 2 leaf pins inside,   243.4 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    264.1 ps at 2 leaf pins inside,   257.9 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    263.8 ps at 2 leaf pins inside,   257.7 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          261.2 ps at 2 leaf pins inside,   255.5 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread      14.6 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 527.0 ps
   spine registers: 3235, mean arrival 516.4 ps
   all registers: mean arrival 525.7 ps
   spine tap u_taps/u_tap_host/u_buf: output 188.0 ps, 654 registers, mean 522.6 ps, from 463.2 to 605.5 ps
   PASS spine tap match            4.4 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 196.9 ps, 2581 registers, mean 514.8 ps, from 494.4 to 536.1 ps
   PASS spine tap match           12.3 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3235
   clock_figures func slow: FAIL

clock-figures-fast
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (1907 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   sinks: 26496 register and 26 macro clock pins
   PASS insertion delay          432.3 ps (limit 595 ps) at u_lsu/u_wr/u_buffer_low/u_ram/rclk
   FAIL skew                     139.3 ps (limit 100 ps) (u_cluster_1/u_srf/g_input[1].u_buffer/fill_slot[0]$_SDFFCE_PP0P_/CLK 279.8, u_lsu/u_lanes/store_word[49]$_DFF_P_/CLK 419.1; late minus early 175.4)
   tap u_cluster_0    158.6 ps at 2 leaf pins inside,   152.3 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    158.1 ps at 2 leaf pins inside,   151.9 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    171.0 ps at 2 leaf pins inside,   164.6 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    170.7 ps at 2 leaf pins inside,   164.5 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          170.9 ps at 2 leaf pins inside,   165.1 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread      12.8 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 339.7 ps
   spine registers: 3235, mean arrival 335.5 ps
   all registers: mean arrival 339.2 ps
   spine tap u_taps/u_tap_host/u_buf: output 124.5 ps, 654 registers, mean 337.3 ps, from 293.5 to 408.7 ps
   PASS spine tap match            2.3 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 132.4 ps, 2581 registers, mean 335.1 ps, from 317.4 to 355.5 ps
   PASS spine tap match            4.6 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3235
   clock_figures func fast: FAIL

Flat timing and clock figures, top run 13 with the clock ECO (2026-12-23)
=========================================================================

``make flat-timing`` and ``make clock-figures`` (scripts/flat_timing.tcl,
scripts/clock_figures.tcl) in sta, on the final netlists and SPEF of top run
13 after its clock ECO and routed-database ECO (runs/array/route.rst, Run
13) and of cluster run 13 and load-store unit run 13 after theirs (the
unit's with its clock ECO), from their own build folders. The last lines of
each session follow, unedited.

Setup and hold pass in func and shift at SS and FF: the worst setup is
+5.0 ps at SS and the worst hold +6.7 ps at FF. Every clock figure passes at
both corners:

- Skew at SS is 93.6 ps against 100 ps (136.6 ps on top run 12), from the
  load-store unit's command registers (``command_addr[3]``, 439.8 ps) to a
  register on the host tap (``u_taps/cluster_busy_q[1]``, 533.4 ps). At FF
  it is 79.4 ps (97.7 ps).
- Insertion is 533.4 ps at SS and 362.6 ps at FF, the partition taps are
  within 21.2 and 5.6 ps, the host tap is 11.5 and 2.4 ps from the
  partitions' mean and the spine tap 2.9 and 7.5 ps.

The unit's clock ECO took its latest register from 342.6 to 311.0 ps after
its clk pin at SS (runs/lsu/route.rst, Run 13, clock ECO), and the top's
moved the unit's tap earlier against the clusters' by an LVT tap gate and a
cluster tap later by an RVT tap buffer.

flat-timing-func-slow
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 5.0 ps, TNS 0.0 ps
   hold: WNS 23.9 ps, TNS 0.0 ps
   setup partition to spine: worst 550.2 ps, u_cluster_0/u_comm/tx_data[17]$_DFF_P_/QN to u_xsw/rx_data[113]$_DFFE_PP_/D
   hold partition to spine: worst 109.2 ps, u_lsu/u_lanes/g_lane[0].u_index/read_ptr[3]$_SDFFE_PP0P_/QN to u_spine_mem/ix_data[199]$_DFF_P_/SI
   setup spine to partition: worst 372.4 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_0/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 209.4 ps, u_stream_ctl/cfg_valid[1]$_SDFF_PN0_/QN to u_cluster_1/cfg_valid_q$_SDFF_PN0_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 89.2 ps, axi_arready to u_lsu/u_rd/u_ar/valid$_SDFFE_PP0P_/D
   hold port to partition: worst 116.0 ps, axi_awready to u_lsu/u_wr/u_aw/data[36]$_DFFE_PP_/D
   setup partition to port: worst 252.5 ps, u_lsu/u_rd/rready$_DFF_P_/QN to axi_rready
   hold partition to port: worst 191.1 ps, u_lsu/u_wr/u_w/data[127]$_DFFE_PP_/QN to axi_wdata[127]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func slow: PASS setup WNS 5.0 TNS 0.0, hold WNS 23.9 TNS 0.0 ps

flat-timing-func-fast
---------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 281.1 ps, TNS 0.0 ps
   hold: WNS 6.7 ps, TNS 0.0 ps
   setup partition to spine: worst 853.9 ps, u_cluster_0/u_comm/tx_data[12]$_DFF_P_/QN to u_xsw/rx_data[108]$_DFFE_PP_/D
   hold partition to spine: worst 24.9 ps, u_cluster_1/stat_busy$_SDFF_PN0_/QN to u_taps/cluster_busy_q[1]$_SDFF_PN0_/D
   setup spine to partition: worst 741.3 ps, scan_head_q[8]$_DFF_P_/QN to u_lsu/u_wr/u_w/u_store/g_entry[1].value[52]$_DFF_P_/SI
   hold spine to partition: worst 98.5 ps, u_spine_mem/ld_data[356]$_DFF_P_/QN to u_cluster_3/ld_data_q[4]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 338.6 ps, axi_wready to u_lsu/u_wr/u_w/skid[52]$_DFFE_PN_/D
   hold port to partition: worst 52.0 ps, axi_wready to u_lsu/u_wr/u_w/data[90]$_DFFE_PP_/D
   setup partition to port: worst 446.3 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 111.3 ps, u_lsu/u_wr/u_w/data[22]$_DFFE_PP_/QN to axi_wdata[22]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing func fast: PASS setup WNS 281.1 TNS 0.0, hold WNS 6.7 TNS 0.0 ps

flat-timing-shift-slow
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26496 scan flops, 1068 clock gates left free
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6403.4 ps, TNS 0.0 ps
   hold: WNS 23.9 ps, TNS 0.0 ps
   setup partition to spine: worst 9300.2 ps, u_cluster_0/u_comm/tx_data[17]$_DFF_P_/QN to u_xsw/rx_data[113]$_DFFE_PP_/D
   hold partition to spine: worst 109.2 ps, u_lsu/u_lanes/g_lane[0].u_index/read_ptr[3]$_SDFFE_PP0P_/QN to u_spine_mem/ix_data[199]$_DFF_P_/SI
   setup spine to partition: worst 9122.4 ps, u_reset/cluster_rst_n[0]$_DFF_P_/QN to u_cluster_0/rst_n_q$_DFF_P_/D
   hold spine to partition: worst 209.4 ps, u_stream_ctl/cfg_valid[1]$_SDFF_PN0_/QN to u_cluster_1/cfg_valid_q$_SDFF_PN0_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6403.4 ps, axi_arready to u_lsu/u_rd/u_ar/valid$_SDFFE_PP0P_/D
   hold port to partition: worst 115.9 ps, axi_awready to u_lsu/u_wr/u_aw/data[36]$_DFFE_PP_/D
   setup partition to port: worst 6552.0 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 197.1 ps, u_lsu/u_wr/u_w/data[127]$_DFFE_PP_/QN to axi_wdata[127]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift slow: PASS setup WNS 6403.4 TNS 0.0, hold WNS 23.9 TNS 0.0 ps

flat-timing-shift-fast
----------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   shift: scan_en held at the SE pins of 26496 scan flops, 1068 clock gates left free
   clock pins: 26518 reached by clk, 0 not reached
   unconstrained endpoints: 0
   setup: WNS 6643.6 ps, TNS 0.0 ps
   hold: WNS 6.7 ps, TNS 0.0 ps
   setup partition to spine: worst 9603.9 ps, u_cluster_0/u_comm/tx_data[12]$_DFF_P_/QN to u_xsw/rx_data[108]$_DFFE_PP_/D
   hold partition to spine: worst 24.9 ps, u_cluster_1/stat_busy$_SDFF_PN0_/QN to u_taps/cluster_busy_q[1]$_SDFF_PN0_/D
   setup spine to partition: worst 9491.3 ps, scan_head_q[8]$_DFF_P_/QN to u_lsu/u_wr/u_w/u_store/g_entry[1].value[52]$_DFF_P_/SI
   hold spine to partition: worst 98.5 ps, u_spine_mem/ld_data[356]$_DFF_P_/QN to u_cluster_3/ld_data_q[4]$_DFF_P_/D
   setup partition to partition: no paths
   hold partition to partition: no paths
   setup port to partition: worst 6643.6 ps, axi_wready to u_lsu/u_wr/u_w/skid[52]$_DFFE_PN_/D
   hold port to partition: worst 57.4 ps, axi_wready to u_lsu/u_wr/u_w/data[90]$_DFFE_PP_/D
   setup partition to port: worst 6758.0 ps, u_lsu/u_wr/u_w/valid$_SDFFE_PP0P_/QN to axi_wlast
   hold partition to port: worst 108.7 ps, u_lsu/u_wr/u_w/data[22]$_DFFE_PP_/QN to axi_wdata[22]
   setup partition to itself: no paths
   hold partition to itself: no paths
   flat_timing shift fast: PASS setup WNS 6643.6 TNS 0.0, hold WNS 6.7 TNS 0.0 ps

clock-figures-slow
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   sinks: 26496 register and 26 macro clock pins
   PASS insertion delay          533.4 ps (limit 595 ps) at u_taps/cluster_busy_q[1]$_SDFF_PN0_/CLK
   PASS skew                      93.6 ps (limit 100 ps) (u_lsu/command_addr[3]$_DFF_P_/CLK 439.8, u_taps/cluster_busy_q[1]$_SDFF_PN0_/CLK 533.4; late minus early 150.6)
   tap u_cluster_0    248.9 ps at 2 leaf pins inside,   240.6 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    258.1 ps at 2 leaf pins inside,   249.8 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    253.3 ps at 2 leaf pins inside,   245.0 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    253.4 ps at 2 leaf pins inside,   245.2 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          236.8 ps at 2 leaf pins inside,   231.8 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread      21.2 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 487.7 ps
   spine registers: 3235, mean arrival 483.1 ps
   all registers: mean arrival 487.1 ps
   spine tap u_taps/u_tap_host/u_buf: output 183.5 ps, 654 registers, mean 476.2 ps, from 456.9 to 533.4 ps
   PASS spine tap match           11.5 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 186.3 ps, 2581 registers, mean 484.8 ps, from 457.6 to 520.5 ps
   PASS spine tap match            2.9 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3235
   clock_figures func slow: PASS

clock-figures-fast
------------------

.. code-block:: text

   partitions: u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu
   annotation: 0 unannotated drivers with loads (29 without), 0 partially unannotated
   clock pins: 26518 reached by clk, 0 not reached
   sinks: 26496 register and 26 macro clock pins
   PASS insertion delay          362.6 ps (limit 595 ps) at u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK
   PASS skew                      79.4 ps (limit 100 ps) (u_cluster_0/uop_q[66]$_DFF_P_/CLK 283.2, u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK 362.6; late minus early 117.3)
   tap u_cluster_0    157.3 ps at 2 leaf pins inside,   148.9 ps at u_taps/u_tap_cluster_0/u_icg/GCLK
   tap u_cluster_1    160.3 ps at 2 leaf pins inside,   151.9 ps at u_taps/u_tap_cluster_1/u_icg/GCLK
   tap u_cluster_2    161.1 ps at 2 leaf pins inside,   152.7 ps at u_taps/u_tap_cluster_2/u_icg/GCLK
   tap u_cluster_3    161.1 ps at 2 leaf pins inside,   152.7 ps at u_taps/u_tap_cluster_3/u_icg/GCLK
   tap u_lsu          155.5 ps at 2 leaf pins inside,   150.3 ps at u_taps/u_tap_lsu/u_icg/GCLK
   PASS partition tap spread       5.6 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   partition registers: 23261, mean arrival 307.6 ps
   spine registers: 3235, mean arrival 313.1 ps
   all registers: mean arrival 308.3 ps
   spine tap u_taps/u_tap_host/u_buf: output 120.6 ps, 654 registers, mean 305.2 ps, from 287.3 to 360.0 ps
   PASS spine tap match            2.4 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   spine tap u_taps/u_tap_spine/u_buf: output 123.2 ps, 2581 registers, mean 315.1 ps, from 292.5 to 349.2 ps
   PASS spine tap match            7.5 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   spine registers on no spine tap: 0 of 3235
   clock_figures func fast: PASS

export PLATFORM = asap7
KIT = $(FLOW_HOME)/platforms/asap7

# SOURCES
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export SDC_FILE = constraints/$(DESIGN_NICKNAME)_func.sdc
export SCAN_EN_FREE = 1

# MACROS
export ADDITIONAL_LEFS += $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The first threshold flavour gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
# The stock adder map (FAx1, HAxp5) leaves wide adders too slow for 1.25 ns.
export ADDER_MAP_FILE =

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/$(DESIGN_NICKNAME)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/scripts/pdn_partition.tcl

# PLACEMENT
# Port buffers are named here because the resizer otherwise takes HB3xp67,
# a delay cell of about 60 ps, once the HB cells are free for hold repair.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PRE_IO_PLACEMENT_TCL = flow/$(DESIGN_NICKNAME)/pins.tcl
export PLACE_DENSITY = 0.62
# Chains are stitched by location once the pins and cells have places.
export POST_GLOBAL_PLACE_TCL = flow/scripts/place_post.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_connect.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# Timing is repaired in the post-tree hook, after the SDC is read again
# against the built tree.
# Leaf clusters of at most 12 sinks within 20 um, so that no leaf net is
# long enough to break the 60 ps clock-pin slew on M2 and M3.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
# Clock gates count as macro sinks for the builder, which grouped them four
# to a net over up to 98 um (cluster run 12), so that their clock pins spread
# over 67 ps at SS. They are grouped within 20 um, as the registers are.
# CTS_ARGS replaces the flow's arguments, so the two above are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size 4 -macro_clustering_max_diameter 20
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC = $(SDC_FILE)
# Flat timing across the levels reads hold 4 to 6 ps worse than the block
# alone, so hold is repaired with 10 ps to spare.
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/grt_repair.tcl

# DETAILED ROUTE
# Run 10's router cleared the load-store unit by its 8th pass; the cluster
# kept 2 markers from its 8th pass to its 64th, about an hour more. Passes
# past 20 are left out; what is left then shows at sign-off (routing, drc).
export DETAILED_ROUTE_END_ITERATION = 20

# FINAL REPORT
# Late cells get their supply nets, and SLVT cells with slack to spare go
# back to LVT, before the final extraction, so that the GDS, netlist and
# parasitics all carry both.
export PRE_FINAL_REPORT_TCL = flow/scripts/final_pre.tcl

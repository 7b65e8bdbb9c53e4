export DESIGN_NAME = spa_array
export DESIGN_NICKNAME = array
export DESIGN_JSON = design.json
export MACROS = fakeram_256x128
export OUTLINE_ASPECT = 1.3333

include flow/common.mk

# HARDENED PARTITIONS
# The partitions enter as black boxes with the abstracts of their own runs.
PARTITIONS = cluster lsu
export SYNTH_BLACKBOXES = spa_cluster spa_lsu
export ADDITIONAL_LEFS += $(foreach level,$(PARTITIONS),build/$(level)/results/asap7/$(level)/base/$(level).lef)
export ADDITIONAL_LIBS += $(foreach level,$(PARTITIONS),build/$(level)/results/asap7/$(level)/base/$(level)_typ.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KIT)/lib/NLDM/fakeram_256x128.lib \
  $(foreach level,$(PARTITIONS),build/$(level)/results/asap7/$(level)/base/$(level)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KIT)/lib/NLDM/fakeram_256x128.lib \
  $(foreach level,$(PARTITIONS),build/$(level)/results/asap7/$(level)/base/$(level)_fast.lib)

# ROUTING
# The top routes to M7 and carries the H-tree on M6 and M7.
export MAX_ROUTING_LAYER = M7

# FLOORPLAN HOOKS
# The top's outline, partition and macro placement, pins, grid and H-tree
# scripts are not written yet, so the partition hooks are cleared here and
# the top runs through synthesis only.
export MACRO_PLACEMENT_TCL =
export PRE_IO_PLACEMENT_TCL =
export PDN_TCL =

export DESIGN_NAME = spa_cluster
export DESIGN_NICKNAME = cluster
export DESIGN_JSON = designs/cluster.json
export MACROS = fakeram_256x64
export OUTLINE_ASPECT = 1.4

include flow/common.mk

# OUTLINE
# Sized for 52% of the routed cell and macro area of the run 13 tree
# (doc/plan.rst, Partition outlines): 97.146 x 136.89 um of core.
export DIE_AREA = 0 0 99.306 139.050
export CORE_AREA = 1.080 1.080 98.226 137.970
# PLACEMENT
# Run 10 packed its cells to the flow's 0.62 and left the corner above the
# outer bank column without cells. The target now follows the design's own
# density plus a tenth of what is left.
export PLACE_DENSITY_LB_ADDON = 0.10
export IO_PLACER_H = M4
export IO_PLACER_V = M5



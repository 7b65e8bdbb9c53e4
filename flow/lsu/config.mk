export DESIGN_NAME = spa_lsu
export DESIGN_NICKNAME = lsu
export DESIGN_JSON = designs/lsu.json
export MACROS = fakeregfile_128x64
export OUTLINE_ASPECT = 0.3333

include flow/common.mk

# OUTLINE
# Sized for 52% of routed cell and macro area with the scan re-order in
# (doc/plan.rst, Partition outlines): 183.168 x 61.56 um of core.
export DIE_AREA = 0 0 185.328 63.720
export CORE_AREA = 1.080 1.080 184.248 62.640

# PLACEMENT
# Run 11 packed its cells to the flow's 0.62 and left the south-west corner,
# about 55 x 25 um, without cells. The target now follows the design's own
# density plus a tenth of what is left.
export PLACE_DENSITY_LB_ADDON = 0.10
export IO_PLACER_H = M4
export IO_PLACER_V = M5


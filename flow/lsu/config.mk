export DESIGN_NAME = spa_lsu
export DESIGN_NICKNAME = lsu
export DESIGN_JSON = designs/lsu.json
export MACROS = fakeregfile_128x64
export OUTLINE_ASPECT = 0.3333

include flow/common.mk

# OUTLINE
# Sized for 52% of routed cell and macro area with the scan re-order in
# (doc/plan.rst, Partition outlines): 180.144 x 60.48 um of core.
export DIE_AREA = 0 0 182.304 62.640
export CORE_AREA = 1.080 1.080 181.224 61.560

# PLACEMENT
# The placer packs cells to its target and leaves empty what no net pulls
# on. Run 11 placed at 0.62 and left the south-west corner, about 55 x 25 um,
# without cells, and run 12 at the design's own density plus a tenth of the
# rest (0.49) still left 21.9% of the core nearly empty. Two hundredths
# (0.44) left 13.4%, for 5.6% more wire at placement.
export PLACE_DENSITY_LB_ADDON = 0.02
export IO_PLACER_H = M4
export IO_PLACER_V = M5


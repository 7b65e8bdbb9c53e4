export DESIGN_NAME = spa_lsu_wr_count_patch
export DESIGN_NICKNAME = lsu_patch
export DESIGN_JSON = eco/lsu/patch.json

include flow/common.mk

export SDC_FILE = eco/lsu/patch.sdc

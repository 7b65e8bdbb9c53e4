export DESIGN_NAME = spa_host_perf_patch
export DESIGN_NICKNAME = array_patch
export DESIGN_JSON = eco/array/patch.json

include flow/common.mk

export SDC_FILE = eco/array/patch.sdc

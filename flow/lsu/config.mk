export DESIGN_NAME = spa_lsu
export DESIGN_NICKNAME = lsu
export DESIGN_JSON = designs/lsu.json
export MACROS = fakeregfile_128x64
export OUTLINE_ASPECT = 0.3333

include flow/common.mk

# OUTLINE
# From make lsu-outline on the first synthesis of the full RTL, unchanged since.
export DIE_AREA = 0 0 176.472 58.860
export CORE_AREA = 1.080 1.080 175.392 57.780
export IO_PLACER_H = M4
export IO_PLACER_V = M5


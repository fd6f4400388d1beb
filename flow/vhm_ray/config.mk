# vhm_ray stage settings
export VHM_LEVEL = vhm_ray
export DESIGN_NAME = vhm_ray
export DESIGN_NICKNAME = vhm_ray

include $(VHM_ROOT)/flow/lib/orfs.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# The grid ends on M5 and rings the core on M4 and M5
export PDN_TCL = $(LEVEL_DIR)/grid.tcl

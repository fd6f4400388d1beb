# vhm_top stage settings
export VHM_LEVEL = vhm_top
export DESIGN_NAME = vhm_top
export DESIGN_NICKNAME = vhm_top

include $(VHM_ROOT)/flow/lib/orfs.mk

# RAY and the BANK enter as hardened blocks, by their abstract and slow-corner timing view
# (folders from flow/vhm_top/views.mk). Yosys takes them as black boxes from their RTL, without
# the views' Liberty, because its black boxes carry the modules' parameters.
export ADDITIONAL_LEFS = $(RAY_VIEWS)/vhm_ray.lef $(BANK_VIEWS)/vhm_bank.lef
ifneq ($(filter do-yosys-canonicalize do-yosys,$(MAKECMDGOALS)),)
export SYNTH_BLACKBOXES = vhm_ray vhm_bank
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/blackbox.tcl
else
export ADDITIONAL_LIBS = $(RAY_VIEWS)/vhm_ray_slow.lib $(BANK_VIEWS)/vhm_bank_slow.lib
endif

# The front end still resolves every module below a black box, so it reads the SRAM models too
export SYNTH_SLANG_ARGS += -y $(VHM_ROOT)/rtl/models

export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# The outline follows the blocks rather than a utilization, and the grid reaches M7
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export PDN_TCL = $(LEVEL_DIR)/grid.tcl

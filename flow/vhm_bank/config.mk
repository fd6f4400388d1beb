# vhm_bank stage settings
export VHM_LEVEL = vhm_bank
export DESIGN_NAME = vhm_bank
export DESIGN_NICKNAME = vhm_bank

include $(VHM_ROOT)/flow/lib/orfs.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

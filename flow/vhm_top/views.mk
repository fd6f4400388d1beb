# Views of the hardened blocks for the top: abstract LEF and Liberty at the slow, typical and fast
# corners
# RAY's are written into its own folder from the database named by RAY_VIEW_DB, by default its
# placed one (make place-ray first). The BANK's are its own run's once they exist; until then they
# are written here from the database named by BANK_VIEW_DB.

RAY_VIEWS := $(FLOW_BUILD)/vhm_ray/views
RAY_VIEW_DB ?= $(FLOW_BUILD)/vhm_ray/placed.odb
BANK_VIEW_DB ?= $(FLOW_BUILD)/vhm_bank/placed.odb
BANK_VIEWS := $(patsubst %/,%,$(dir $(firstword $(wildcard $(FLOW_BUILD)/vhm_bank/views/vhm_bank_slow.lib) \
  $(FLOW_BUILD)/vhm_top/views/vhm_bank_slow.lib)))
VIEW_INPUTS := $(ROOT)/flow/vhm_top/view.tcl $(ROOT)/constraints/vhm_top.views.sdc $(ROOT)/constraints/common.sdc
export RAY_VIEWS BANK_VIEWS

$(RAY_VIEWS)/vhm_ray_slow.lib: $(RAY_VIEW_DB) $(VIEW_INPUTS)
	mkdir -p $(RAY_VIEWS)
	for corner in fast typical slow; do \
	  $(call flow_openroad,$(FLOW_BUILD)/vhm_ray,vhm_ray,$(ROOT)/flow/vhm_top/view.tcl,VHM_DB=$(RAY_VIEW_DB) VHM_VIEWS=$(RAY_VIEWS) VHM_CORNER=$$corner) \
	    > $(RAY_VIEWS)/view.$$corner.log 2>&1 || { tail -20 $(RAY_VIEWS)/view.$$corner.log; exit 1; }; \
	done

$(FLOW_BUILD)/vhm_top/views/vhm_bank_slow.lib: $(BANK_VIEW_DB) $(VIEW_INPUTS)
	mkdir -p $(FLOW_BUILD)/vhm_top/views
	for corner in fast typical slow; do \
	  $(call flow_openroad,$(FLOW_BUILD)/vhm_bank,vhm_bank,$(ROOT)/flow/vhm_top/view.tcl,VHM_DB=$(BANK_VIEW_DB) VHM_VIEWS=$(FLOW_BUILD)/vhm_top/views VHM_CORNER=$$corner) \
	    > $(FLOW_BUILD)/vhm_top/views/vhm_bank.$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/vhm_top/views/vhm_bank.$$corner.log; exit 1; }; \
	done

.PHONY: views-top
views-top: $(RAY_VIEWS)/vhm_ray_slow.lib $(BANK_VIEWS)/vhm_bank_slow.lib

$(FLOW_BUILD)/vhm_top/synth.done: $(RAY_VIEWS)/vhm_ray_slow.lib $(BANK_VIEWS)/vhm_bank_slow.lib

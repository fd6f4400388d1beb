# Stages of RAY and the top from the clock tree on, and the blocks' views that the top reads
# The top reads RAY's hand-off views, written from its routed database by views-ray, and the
# BANK's from its own run once they exist. Until the BANK has them, they are written here from
# the database named by BANK_VIEW_DB.

$(eval $(call flow_layout,ray,$(FLOW_BUILD)/vhm_ray,vhm_ray,$(ROOT)/rtl))
# The top closes its last hold, slew and port-register misses by an ECO on the routed database
FLOW_ECO_top := 1
$(eval $(call flow_layout,top,$(FLOW_BUILD)/vhm_top,vhm_top,$(ROOT)/rtl))
$(eval $(call flow_eco,top,$(FLOW_BUILD)/vhm_top,vhm_top,$(ROOT)/rtl))

# RAY_VIEW_DB names an earlier RAY database, for example its floorplan, to write RAY's views here
# instead, so that CI can synthesize the top without routing RAY.
RAY_VIEW_DB ?=
ifeq ($(RAY_VIEW_DB),)
RAY_VIEWS := $(FLOW_BUILD)/vhm_ray/views
else
RAY_VIEWS := $(FLOW_BUILD)/vhm_top/views
RAY_VIEWS_FROM := $(FLOW_BUILD)/vhm_top/views/vhm_ray_slow.lib
endif
BANK_VIEW_DB ?= $(FLOW_BUILD)/vhm_bank/placed.odb
BANK_VIEWS := $(patsubst %/,%,$(dir $(firstword $(wildcard $(FLOW_BUILD)/vhm_bank/views/vhm_bank_slow.lib) \
  $(FLOW_BUILD)/vhm_top/views/vhm_bank_slow.lib)))
VIEW_INPUTS := $(ROOT)/flow/vhm_top/view.tcl $(ROOT)/constraints/vhm_top.views.sdc $(ROOT)/constraints/common.sdc
export RAY_VIEWS BANK_VIEWS

$(FLOW_BUILD)/vhm_top/views/vhm_bank_slow.lib: $(BANK_VIEW_DB) $(VIEW_INPUTS)
	mkdir -p $(FLOW_BUILD)/vhm_top/views
	for corner in fast typical slow; do \
	  $(call flow_openroad,$(FLOW_BUILD)/vhm_bank,vhm_bank,$(ROOT)/flow/vhm_top/view.tcl,VHM_DB=$(BANK_VIEW_DB) VHM_VIEWS=$(FLOW_BUILD)/vhm_top/views VHM_CORNER=$$corner) \
	    > $(FLOW_BUILD)/vhm_top/views/vhm_bank.$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/vhm_top/views/vhm_bank.$$corner.log; exit 1; }; \
	done

$(FLOW_BUILD)/vhm_top/views/vhm_ray_slow.lib: $(RAY_VIEW_DB) $(VIEW_INPUTS)
	mkdir -p $(FLOW_BUILD)/vhm_top/views
	for corner in fast typical slow; do \
	  $(call flow_openroad,$(FLOW_BUILD)/vhm_ray,vhm_ray,$(ROOT)/flow/vhm_top/view.tcl,VHM_DB=$(RAY_VIEW_DB) VHM_VIEWS=$(FLOW_BUILD)/vhm_top/views VHM_CORNER=$$corner) \
	    > $(FLOW_BUILD)/vhm_top/views/vhm_ray.$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/vhm_top/views/vhm_ray.$$corner.log; exit 1; }; \
	done

.PHONY: block-views
block-views: $(FLOW_BUILD)/vhm_ray/views.done $(BANK_VIEWS)/vhm_bank_slow.lib

# RAY_VIEWS_FROM= on the command line runs the top against RAY's views as they stand, without
# building RAY
RAY_VIEWS_FROM ?= $(FLOW_BUILD)/vhm_ray/views.done
# The top's stages rerun when the blocks' views change in content, not when they are only written
# again. The timing model writer orders a pin's arcs differently from one session to the next, so
# the key hashes each Liberty view in a canonical form (flow/lib/liberty_canon.py).
BLOCK_VIEW_LEFS = $(RAY_VIEWS)/vhm_ray.lef $(BANK_VIEWS)/vhm_bank.lef
BLOCK_VIEW_LIBS = $(foreach corner,slow typical fast,$(RAY_VIEWS)/vhm_ray_$(corner).lib $(BANK_VIEWS)/vhm_bank_$(corner).lib)
BLOCK_VIEW_CANON = $(addprefix $(FLOW_BUILD)/vhm_top/blocks/,$(addsuffix .canon,$(notdir $(BLOCK_VIEW_LIBS))))
$(FLOW_BUILD)/vhm_top/blocks.key: $(RAY_VIEWS_FROM) $(BANK_VIEWS)/vhm_bank_slow.lib FORCE
	@mkdir -p $(FLOW_BUILD)/vhm_top/blocks
	@for lib in $(BLOCK_VIEW_LIBS); do \
	  $(PYTHON_EXE) $(ROOT)/flow/lib/liberty_canon.py $$lib $(FLOW_BUILD)/vhm_top/blocks/$$(basename $$lib).canon || exit 1; \
	done
	@$(FLOW_STAMP) $@ $(BLOCK_VIEW_LEFS) $(BLOCK_VIEW_CANON)
$(FLOW_BUILD)/vhm_top/synth.done: $(FLOW_BUILD)/vhm_top/blocks.key

# The blocks' own layouts go into the top's GDS
$(FLOW_BUILD)/vhm_top/gds.done: export ADDITIONAL_GDS = $(FLOW_BUILD)/vhm_ray/final.gds $(FLOW_BUILD)/vhm_bank/final.gds

# The top's layout picture from its GDS (runs/vhm_top_routed.png is a copy)
$(FLOW_BUILD)/vhm_top/routed_gds.png: $(FLOW_BUILD)/vhm_top/gds.done $(ROOT)/flow/vhm_top/routed_picture.py
	$(PYTHON_EXE) $(ROOT)/flow/vhm_top/routed_picture.py $(FLOW_BUILD)/vhm_top/final.gds $@

.PHONY: gds-picture-top
gds-picture-top: $(FLOW_BUILD)/vhm_top/routed_gds.png

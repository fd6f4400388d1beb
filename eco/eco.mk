include $(ROOT)/eco/rev2_rtl.mk

# Revision 2 of a routed level: $(call eco_level,NAME,BASE,WORK,LEVEL)
# Synthesis and scan swap as in the base flow, on the patched RTL copy. Gate and net names of the
# new netlist are unrelated to the base's, so it serves the patch and the equivalence check only.
define eco_level
$(3)/synth.key: $(REV2_BUILD)/rtl.done FORCE
	@$$(FLOW_STAMP) $$@ $$(sort $$(wildcard $(REV2_RTL)/*.sv)) $(ROOT)/rtl/vhm_pkg.sv \
	  $(ROOT)/flow/$(4)/config.mk $$(call flow_sdc_files,$(4)) $(ROOT)/flow/lib/orfs.mk \
	  $$(call flow_level_files,$(4),$$(FLOW_LEVEL_SYNTH)) $(ROOT)/flow/lib/scan_swap.tcl $(ROOT)/flow/lib/scan.tcl

$(3)/synth.done: $(3)/synth.key
	rm -rf $(3)/results $(3)/logs $(3)/reports $(3)/objects $(3)/patch.done
	$$(call flow_engine,$(3),$(4),$(REV2_RTL),do-yosys-canonicalize do-yosys)
	$$(call flow_engine,$(3),$(4),$(REV2_RTL),print-LIB_FILES) | sed -n 's/^LIB_FILES: //p' > $(3)/lib_files.txt
	$$(call flow_engine,$(3),$(4),$(REV2_RTL),print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS) \
	  | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ' > $(3)/lef_files.txt
	cp $(3)/results/asap7/$(4)/base/1_2_yosys.v $(3)/synth.v
	$$(call flow_openroad,$(3),$(4),$(ROOT)/flow/lib/scan_swap.tcl,LEF_FILES="$$$$(cat $(3)/lef_files.txt)" \
	  VHM_NETLIST=$(3)/synth.v VHM_SCAN_NETLIST=$(3)/synth_scan.v) > $(3)/scan_swap.log 2>&1 \
	  || { tail -20 $(3)/scan_swap.log; exit 1; }
	touch $$@

# The base database as text, and the patch that turns it into the new revision: an OpenROAD
# script of edits, the scan chains after them and a change list. A patch over the specification's
# cell limit is still made, so that the revision is built and signed off, and the level's
# sign-off target fails on it afterwards.
# The cell limit and the patch's options are part of the key, so a patch made under another
# limit or mapping is made again
$(3)/patch.key: $(3)/synth.key FORCE
	@echo $$(ECO_CELL_LIMIT) $$(ECO_PATCH_OPTIONS_$(1)) > $(3)/cell_limit.new
	@cmp -s $(3)/cell_limit.new $(3)/cell_limit.txt || cp $(3)/cell_limit.new $(3)/cell_limit.txt
	@$$(FLOW_STAMP) $$@ $(3)/synth.key $(2)/final.odb $(2)/lib_files.txt $(ROOT)/flow/$(4)/setup.tcl \
	  $(ROOT)/eco/dump.tcl $(ROOT)/eco/patch.py $(3)/cell_limit.txt

# The patch starts from the level's final base database, so it waits for the stage that writes it
$(3)/patch.key: $(2)/$(call flow_final,$(1)).done

$(3)/patch.done: $(3)/patch.key $(3)/synth.done
	rm -f $$@ $(3)/route.done $(3)/repair.done $(3)/over_limit.txt
	$$(call flow_openroad,$(2),$(4),$(ROOT)/eco/dump.tcl,VHM_DB=$(2)/final.odb VHM_DUMP=$(3)/base.dump) \
	  > $(3)/dump.log 2>&1 || { tail -20 $(3)/dump.log; exit 1; }
	status=0; $$(PYTHON_EXE) $(ROOT)/eco/patch.py $$(ECO_PATCH_OPTIONS_$(1)) --netlist $(3)/synth.v --dump $(3)/base.dump \
	  --libs $(2)/lib_files.txt --setup $(ROOT)/flow/$(4)/setup.tcl --limit $$(ECO_CELL_LIMIT) \
	  --report $(3)/patch.txt --edits $(3)/edits.tcl --chains $(3)/scan_chains.txt --changes $(3)/changes.txt \
	  > $(3)/patch.log 2>&1 || status=$$$$?; \
	if [ $$$$status = 3 ]; then tail -1 $(3)/patch.log > $(3)/over_limit.txt; \
	elif [ $$$$status != 0 ]; then tail -20 $(3)/patch.log; exit 1; fi
	cat $(3)/patch.txt
	touch $$@

# Edits, placement, repair on placement estimates and routing in one session on a copy of the
# base database, with the base's parasitics extracted in a session of their own for its timing
# before the edits. The database it starts from and further inputs are set per level below.
# The level's route options (ECO_ROUTE_OPTIONS_NAME, below) are part of the key.
$(3)/route.key: $(3)/patch.key FORCE
	@mkdir -p $(3)
	@echo $$(ECO_ROUTE_OPTIONS_$(1)) > $(3)/route_options.new
	@cmp -s $(3)/route_options.new $(3)/route_options.txt || cp $(3)/route_options.new $(3)/route_options.txt
	@$$(FLOW_STAMP) $$@ $(3)/patch.key $(ROOT)/eco/route.tcl $(ROOT)/eco/lib.tcl $(ROOT)/flow/lib/eco_load.tcl \
	  $(ROOT)/flow/lib/extract.tcl $(ROOT)/flow/lib/layout.mk $(3)/route_options.txt $$(ECO_ROUTE_INPUTS_$(1))

$(3)/route.done: $(3)/route.key $(3)/patch.done
	rm -rf $(3)/results/asap7/$(4)/eco $(3)/logs/asap7/$(4)/eco $(3)/repair.done $(3)/final.done $(3)/gds.done \
	  $(3)/views.done
	mkdir -p $(3)/results/asap7/$(4)/eco
	cp $$(or $$(ECO_START_$(1)),$(2)/final.odb) $(3)/results/asap7/$(4)/eco/6_0_eco_in.odb
	cp $(2)/results/asap7/$(4)/$(call flow_variant,$(1))/6_1_fill.sdc $(3)/results/asap7/$(4)/eco/6_0_eco_in.sdc
	$$(call flow_openroad,$(3),$(4),$(ROOT)/flow/lib/extract.tcl,VHM_DB=$(3)/results/asap7/$(4)/eco/6_0_eco_in.odb \
	  VHM_SPEF=$(3)/results/asap7/$(4)/eco/6_0_eco_in.spef) > $(3)/extract.log 2>&1 \
	  || { tail -20 $(3)/extract.log; exit 1; }
	$$(call flow_layout_engine,$(3),$(4),$(REV2_RTL),FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/eco/route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco VHM_ECO_IN=6_0_eco_in VHM_ECO_EDITS=$(3)/edits.tcl $$(ECO_ROUTE_OPTIONS_$(1)) \
	    VHM_ECO_NETS=$(3)/route_nets.txt VHM_ECO_BASE_SLACKS=$(3)/base_slacks.txt \
	    VHM_ECO_SPEF=$(3)/results/asap7/$(4)/eco/6_0_eco_in.spef run) \
	  > $(3)/route.log 2>&1 || { tail -30 $(3)/route.log; exit 1; }
	grep -h '^eco[: ]\|^  worst' $(3)/route.log
	touch $$@

# Repair on the routed level with its parasitics, extracted in a session of their own, a route
# again if the repair changed a cell, the timing check against the base's, and fill
$(3)/repair.key: $(3)/route.key FORCE
	@$$(FLOW_STAMP) $$@ $(3)/route.key $(ROOT)/eco/repair.tcl $(ROOT)/eco/lib.tcl $(ROOT)/flow/lib/eco_route.mk

$(3)/repair.done: $(3)/repair.key $(3)/route.done
	rm -rf $$@ $(3)/final.done $(3)/gds.done $(3)/views.done $(3)/results/asap7/$(4)/eco/6_1_fill.* \
	  $(3)/logs/asap7/$(4)/eco/6_0_eco_repair.log
	$$(call flow_openroad,$(3),$(4),$(ROOT)/flow/lib/extract.tcl,VHM_DB=$(3)/results/asap7/$(4)/eco/6_0_eco_routed.odb \
	  VHM_SPEF=$(3)/results/asap7/$(4)/eco/6_0_eco_routed.spef) > $(3)/extract_routed.log 2>&1 \
	  || { tail -20 $(3)/extract_routed.log; exit 1; }
	$$(call flow_layout_engine,$(3),$(4),$(REV2_RTL),FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/eco/repair.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_repair VHM_ECO_IN=6_0_eco_routed VHM_ECO_NETS=$(3)/route_nets.txt $$(ECO_ROUTE_OPTIONS_$(1)) \
	    VHM_ECO_NETS_ALL=$(3)/rerouted_nets.txt VHM_ECO_BASE_SLACKS=$(3)/base_slacks.txt \
	    VHM_ECO_SPEF=$(3)/results/asap7/$(4)/eco/6_0_eco_routed.spef run) \
	  > $(3)/repair.log 2>&1 || { tail -30 $(3)/repair.log; exit 1; }
	grep -h '^eco[: ]\|^  worst' $(3)/repair.log
	{ cat $(3)/changes.txt; echo; grep -h '^eco[: ]' $(3)/route.log $(3)/repair.log; } > $(3)/change_list.txt
	touch $$@

# The stock final report writes the final database, then the stock GDS step streams it
$(3)/final.done: $(3)/repair.done
	$$(call flow_layout_engine,$(3),$(4),$(REV2_RTL),FLOW_VARIANT=eco do-6_report) > $(3)/final_report.log 2>&1 \
	  || { tail -20 $(3)/final_report.log; exit 1; }
	cp $(3)/results/asap7/$(4)/eco/6_final.odb $(3)/final.odb
	touch $$@

$(3)/gds.done: $(3)/final.done
	$$(call flow_layout_engine,$(3),$(4),$(REV2_RTL),FLOW_VARIANT=eco do-gds) > $(3)/gds.log 2>&1 \
	  || { tail -20 $(3)/gds.log; exit 1; }
	cp $(3)/results/asap7/$(4)/eco/6_final.gds $(3)/final.gds
	touch $$@

# Hand-off views as the base writes them, one corner per session
$(3)/views.done: $(3)/final.done $(ROOT)/flow/lib/views.tcl $(ROOT)/flow/lib/views_derate.tcl \
  $(ROOT)/flow/lib/liberty_arcs.py $(ROOT)/constraints/$(4).views.sdc
	mkdir -p $(3)/views
	for corner in slow typical fast design; do \
	  $$(call flow_openroad,$(3),$(4),$(ROOT)/flow/lib/views.tcl,VHM_DB=$(3)/final.odb VHM_VIEWS=$(3)/views VHM_CORNER=$$$$corner) \
	    > $(3)/views/$$$$corner.log 2>&1 || { tail -20 $(3)/views/$$$$corner.log; exit 1; }; \
	  if [ $$$$corner != design ]; then $$(PYTHON_EXE) $(ROOT)/flow/lib/liberty_arcs.py $(3)/views/$(4)_$$$$corner.lib || exit 1; fi; \
	done
	touch $$@

# Layout picture of the revision
$(3)/routed.png: $(3)/final.done $(ROOT)/flow/lib/picture.tcl $(ROOT)/flow/lib/picture.py
	$$(call flow_openroad,$(3),$(4),$(ROOT)/flow/lib/picture.tcl,VHM_DB=$(3)/final.odb VHM_BOXES=$(3)/routed.boxes) \
	  > $(3)/picture.log 2>&1 || { tail -20 $(3)/picture.log; exit 1; }
	$$(PYTHON_EXE) $(ROOT)/flow/lib/picture.py $(3)/routed.boxes $$@

# The revision's whole sign-off run, against the base database for its frozen check
signoff-$(1)-eco: $(3)/gds.done $(3)/views.done
	cd $(ROOT) && signoff run signoff/$(4)_eco.toml --out $(BUILD)/signoff/$(4)_eco; status=$$$$?; \
	if [ -f $(3)/over_limit.txt ]; then sed 's/^patch: /revision 2 of $(4): /' $(3)/over_limit.txt; exit 1; fi; \
	exit $$$$status

.PHONY: synth-$(1)-eco patch-$(1)-eco route-$(1)-eco repair-$(1)-eco gds-$(1)-eco views-$(1)-eco picture-$(1)-eco \
  signoff-$(1)-eco
synth-$(1)-eco: $(3)/synth.done
patch-$(1)-eco: $(3)/patch.done
route-$(1)-eco: $(3)/route.done
repair-$(1)-eco: $(3)/repair.done
gds-$(1)-eco: $(3)/gds.done
views-$(1)-eco: $(3)/views.done
picture-$(1)-eco: $(3)/routed.png
endef

# Cells that the revision may add at each level
ECO_CELL_LIMIT := 500

# RAY's range limit reaches each of its 16 truncation compares, whose copies took 110 cells: a
# changed pin that is its base value gated by one new net now takes a single gate on its base logic
# (--reuse). RAY's new gates are then mapped again for cell count (--area). With the compares
# copied, that mapping built them as ripple chains and RAY missed setup by 29.4 ps after repair;
# reused, only the range limit's own 8-bit compare and the counters stay new, and their inputs come
# straight from registers. The BANK and the top keep the flow's delay mapping.
ECO_PATCH_OPTIONS_ray := --reuse --area
ECO_PATCH_OPTIONS_bank :=
ECO_PATCH_OPTIONS_top :=

# The BANK's clock port nets keep their neighbours four M5 or M6 tracks away
# (eco_port_clock_spacing in eco/lib.tcl), so that the top's BANK clk pins meet the clock slew limit
ECO_ROUTE_OPTIONS_bank := VHM_ECO_PORT_CLOCK_SPACING=6
$(eval $(call eco_level,bank,$(FLOW_BUILD)/vhm_bank,$(FLOW_BUILD)/vhm_bank_eco,vhm_bank))
$(eval $(call eco_level,ray,$(FLOW_BUILD)/vhm_ray,$(FLOW_BUILD)/vhm_ray_eco,vhm_ray))

# Revision 2 of the top
# The top reads the blocks' revision 2 views instead of the base ones. Their folders replace
# RAY_VIEWS and BANK_VIEWS in the stage engine's sessions of the top's ECO, and the views' LEF and
# canonical Liberty are part of the route key.
TOP_ECO := $(FLOW_BUILD)/vhm_top_eco
ECO_RAY_VIEWS := $(FLOW_BUILD)/vhm_ray_eco/views
ECO_BANK_VIEWS := $(FLOW_BUILD)/vhm_bank_eco/views
ECO_BLOCK_LEFS := $(ECO_RAY_VIEWS)/vhm_ray.lef $(ECO_BANK_VIEWS)/vhm_bank.lef
ECO_BLOCK_LIBS := $(foreach corner,slow typical fast,$(ECO_RAY_VIEWS)/vhm_ray_$(corner).lib $(ECO_BANK_VIEWS)/vhm_bank_$(corner).lib)
ECO_BLOCK_CANON := $(addprefix $(TOP_ECO)/blocks/,$(addsuffix .canon,$(notdir $(ECO_BLOCK_LIBS))))
ECO_BLOCK_STAGES := synth.done route.done repair.done final.done gds.done
$(addprefix $(TOP_ECO)/,$(ECO_BLOCK_STAGES)): private RAY_VIEWS = $(ECO_RAY_VIEWS)
$(addprefix $(TOP_ECO)/,$(ECO_BLOCK_STAGES)): private BANK_VIEWS = $(ECO_BANK_VIEWS)

$(TOP_ECO)/blocks.key: $(FLOW_BUILD)/vhm_ray_eco/views.done $(FLOW_BUILD)/vhm_bank_eco/views.done FORCE
	@mkdir -p $(TOP_ECO)/blocks
	@for lib in $(ECO_BLOCK_LIBS); do \
	  $(PYTHON_EXE) $(ROOT)/flow/lib/liberty_canon.py $$lib $(TOP_ECO)/blocks/$$(basename $$lib).canon || exit 1; \
	done
	@$(FLOW_STAMP) $@ $(ECO_BLOCK_LEFS) $(ECO_BLOCK_CANON)

# The top routes every wire again as the blocks do. Routing only the edited nets stopped in the
# detailed router's pin access (DRT-1231) on a flop that the edits had not touched, after the
# router had begun to repair same-net markers that its own check finds in the base top.
ECO_ROUTE_INPUTS_top := $(ROOT)/eco/top_blocks.tcl $(ROOT)/flow/vhm_top/layout.mk $(TOP_ECO)/blocks.key
ECO_START_top := $(TOP_ECO)/start.odb
# The top's clock nets keep their wires unless the ECO changed them (eco_route_all in eco/lib.tcl)
ECO_ROUTE_OPTIONS_top := VHM_ECO_KEEP_CLOCK_WIRES=all

$(eval $(call eco_level,top,$(FLOW_BUILD)/vhm_top,$(TOP_ECO),vhm_top))

# The synthesis reads the blocks' views only as black boxes, so it waits for them but does not
# follow their content
$(TOP_ECO)/synth.done: | $(FLOW_BUILD)/vhm_ray_eco/views.done $(FLOW_BUILD)/vhm_bank_eco/views.done
$(TOP_ECO)/route.key: $(TOP_ECO)/blocks.key

# The base database with the blocks' revision 2 abstracts as their masters
$(TOP_ECO)/start.odb: $(TOP_ECO)/route.key $(TOP_ECO)/patch.done
	$(call flow_openroad,$(TOP_ECO),vhm_top,$(ROOT)/eco/top_blocks.tcl,VHM_DB=$(FLOW_BUILD)/vhm_top/final.odb \
	  VHM_BLOCK_LEFS="$(ECO_BLOCK_LEFS)" VHM_START=$@) > $(TOP_ECO)/start.log 2>&1 \
	  || { tail -20 $(TOP_ECO)/start.log; exit 1; }
	grep -h '^blocks' $(TOP_ECO)/start.log
$(TOP_ECO)/route.done: $(TOP_ECO)/start.odb

# The blocks' revision 2 layouts go into the top's GDS
$(TOP_ECO)/gds.done: $(FLOW_BUILD)/vhm_ray_eco/gds.done $(FLOW_BUILD)/vhm_bank_eco/gds.done
$(TOP_ECO)/gds.done: private export ADDITIONAL_GDS = $(FLOW_BUILD)/vhm_ray_eco/final.gds $(FLOW_BUILD)/vhm_bank_eco/final.gds

# The patch's equivalence check must reject a patched netlist that differs from the revision
.PHONY: eco-rejects
eco-rejects:
	@rm -rf $(BUILD)/eco_rejects
	@mkdir -p $(BUILD)/eco_rejects
	@cp $(ROOT)/tests/cases/eco_bad_gold.v $(ROOT)/tests/cases/eco_bad_gate.v $(BUILD)/eco_rejects/
	@if $(PYTHON_EXE) $(ROOT)/eco/patch.py --prove $(BUILD)/eco_rejects/eco_bad_gold.v \
	    $(BUILD)/eco_rejects/eco_bad_gate.v > $(BUILD)/eco_rejects/prove.log 2>&1; then \
	  echo "the patch check passed the wrong netlist eco_bad_gate.v"; exit 1; \
	fi
	@grep -q ' differs from ' $(BUILD)/eco_rejects/prove.log || { cat $(BUILD)/eco_rejects/prove.log; exit 1; }
	@echo "eco_bad_gate: $$(tail -1 $(BUILD)/eco_rejects/prove.log)"

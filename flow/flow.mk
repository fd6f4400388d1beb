# Physical flow: synthesis, floorplan, scan and placement of each level
#
# Each stage keeps a key file holding a hash of its inputs' content and of the stage before it.
# A key file is rewritten only when that hash changes, so a stage reruns on new content and
# never on a new date alone.

FLOW_HOME ?= /opt/orfs/flow
# Threads of each level's stages, pinned, since placement and routing repeat exactly only at one
# thread count
FLOW_CORES_vhm_bank := 4
FLOW_CORES_vhm_ray := 4
FLOW_CORES_vhm_top := 8
FLOW_BUILD := $(BUILD)/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# The platform overwrites DONT_USE_CELLS from a design's settings, so it goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_STAMP := VHM_ROOT=$(ROOT) sh $(ROOT)/flow/lib/stamp.sh
# Reports and pictures read a database and never change one, so they are no input of a stage
FLOW_REPORT_FILES := $(addprefix $(ROOT)/flow/lib/,count_cells.tcl report_timing.tcl picture.tcl \
  report_layout.tcl views.tcl views_derate.tcl)
# Settings and hooks from the clock tree on are inputs of those stages only, and the ECO's of its
# stage only
FLOW_LAYOUT_FILES := $(addprefix $(ROOT)/flow/lib/,layout.mk clock_step.tcl clock_repair_step.tcl)
FLOW_ECO_ROUTE_FILES := $(addprefix $(ROOT)/flow/lib/,eco_route.mk eco.tcl eco_load.tcl extract.tcl port_clock.tcl)
FLOW_ECO_SWAP_FILES := $(addprefix $(ROOT)/flow/lib/,eco_swap.mk eco_swap.tcl eco_load.tcl extract.tcl)
FLOW_ECO_FILES := $(sort $(FLOW_ECO_ROUTE_FILES) $(FLOW_ECO_SWAP_FILES))
# The top's hook after the clock tree reads the ECO's port-register clock buffers and the scan
# restitch too
FLOW_LAYOUT_EXTRA_vhm_top := $(addprefix $(ROOT)/flow/lib/,port_clock.tcl scan_restitch.tcl)
FLOW_LIB_FILES := $(filter-out $(FLOW_REPORT_FILES) $(FLOW_LAYOUT_FILES) $(FLOW_ECO_FILES) $(FLOW_LAYOUT_EXTRA_vhm_top),\
  $(sort $(wildcard $(ROOT)/flow/lib/*.tcl $(ROOT)/flow/lib/*.mk $(ROOT)/flow/lib/*.sh)))
# A level's own files by the stage that reads them; its report, picture and view scripts are
# inputs of none
flow_level_files = $(wildcard $(addprefix $(ROOT)/flow/$(1)/,$(2)))
FLOW_LEVEL_SYNTH := blackbox.tcl
FLOW_LEVEL_FLOORPLAN := floorplan.tcl outline.tcl grid.tcl setup.tcl
FLOW_LEVEL_LAYOUT := layout.mk clock_step.tcl clock_trunk.tcl clock_repair_step.tcl global_route_step.tcl
FLOW_SDC_FILES = $(sort $(wildcard $(ROOT)/constraints/*.sdc $(ROOT)/constraints/*.tcl))
# A level's stages read the shared constraint files and its own, never another level's. Its
# views' SDC serves the hand-off only.
flow_sdc_files = $(filter-out $(ROOT)/constraints/vhm_% %.views.sdc,$(FLOW_SDC_FILES)) \
  $(filter-out %.views.sdc,$(sort $(wildcard $(ROOT)/constraints/$(1).*sdc)))

# Stage engine for one level: $(call flow_engine,WORK,LEVEL,RTL_DIRS,TARGETS)
flow_engine = cd $(ROOT) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(2)/config.mk WORK_HOME=$(1) FLOW_HOME=$(FLOW_HOME) \
  VHM_ROOT=$(ROOT) VHM_RTL_DIRS="$(3)" VHM_WORK=$(1) NUM_CORES=$(FLOW_CORES_$(2)) \
  VHM_SETTINGS=$(wildcard $(1)/settings.tcl) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(4)

# Own OpenROAD scripts on a level's database: $(call flow_openroad,WORK,LEVEL,SCRIPT,VARIABLES)
flow_openroad = cd $(ROOT) && env VHM_ROOT=$(ROOT) VHM_WORK=$(1) VHM_LEVEL=$(2) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  LIB_FILES="$$(cat $(1)/lib_files.txt)" $(4) \
  $(OPENROAD) -no_init -no_splash -threads $(FLOW_CORES_$(2)) -exit $(3)

.PHONY: FORCE
FORCE:

# Timing in both modes and the floorplan check of one stage: $(call flow_checks,WORK,LEVEL,STAGE,DATABASE)
# Timing fails on an unconstrained endpoint or a constraint that matches nothing, the check on any finding.
define flow_checks
$(1)/timing.$(3).done: $(1)/$(3).done $(ROOT)/flow/lib/report_timing.tcl $$(call flow_sdc_files,$(2))
	for mode in func shift; do \
	  $$(call flow_openroad,$(1),$(2),$(ROOT)/flow/lib/report_timing.tcl,VHM_DB=$(1)/$(4) VHM_MODE=$$$$mode) \
	    > $(1)/timing.$(3).$$$$mode.log 2>&1 || { tail -40 $(1)/timing.$(3).$$$$mode.log; exit 1; }; \
	done
	grep -h -A4 '^summary' $(1)/timing.$(3).func.log $(1)/timing.$(3).shift.log
	touch $$@

$(1)/check.$(3).done: $(1)/$(3).done $(ROOT)/flow/check_placed.tcl $(ROOT)/flow/$(2)/setup.tcl
	$$(call flow_openroad,$(1),$(2),$(ROOT)/flow/check_placed.tcl,VHM_DB=$(1)/$(4) VHM_STAGE=$(3)) \
	  > $(1)/check.$(3).log 2>&1; status=$$$$?; cat $(1)/check.$(3).log; test $$$$status -eq 0
	touch $$@
endef

# Rules of one level: $(call flow_level,NAME,WORK,LEVEL,RTL_DIRS)
define flow_level
$(2)/synth.key: FORCE
	@$$(FLOW_STAMP) $$@ $$(sort $$(wildcard $$(addsuffix /*.sv,$(4)))) $(ROOT)/rtl/vhm_pkg.sv \
	  $(ROOT)/flow/$(3)/config.mk $$(call flow_sdc_files,$(3)) $(ROOT)/flow/lib/orfs.mk \
	  $$(call flow_level_files,$(3),$$(FLOW_LEVEL_SYNTH))

$(2)/synth.done: $(2)/synth.key
	rm -rf $(2)/results $(2)/logs $(2)/reports $(2)/objects
	$$(call flow_engine,$(2),$(3),$(4),do-yosys-canonicalize do-yosys)
	$$(call flow_engine,$(2),$(3),$(4),print-LIB_FILES) | sed -n 's/^LIB_FILES: //p' > $(2)/lib_files.txt
	$$(call flow_engine,$(2),$(3),$(4),print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS) \
	  | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ' > $(2)/lef_files.txt
	cp $(2)/results/asap7/$(3)/base/1_2_yosys.v $(2)/synth.v
	$$(call flow_openroad,$(2),$(3),$(ROOT)/flow/lib/scan_swap.tcl,LEF_FILES="$$$$(cat $(2)/lef_files.txt)" \
	  VHM_NETLIST=$(2)/synth.v VHM_SCAN_NETLIST=$(2)/results/asap7/$(3)/base/1_2_yosys.v)
	cp $(2)/results/asap7/$(3)/base/1_2_yosys.v $(2)/synth_scan.v
	$$(call flow_engine,$(2),$(3),$(4),do-1_synth)
	$$(call flow_openroad,$(2),$(3),$(ROOT)/flow/lib/count_cells.tcl,VHM_DB=$(2)/results/asap7/$(3)/base/1_synth.odb) \
	  | tee $(2)/synth.cells.txt
	touch $$@

$(2)/floorplan.key: $(2)/synth.key FORCE
	@$$(FLOW_STAMP) $$@ $(2)/synth.key $$(FLOW_LIB_FILES) $$(call flow_level_files,$(3),$$(FLOW_LEVEL_FLOORPLAN))

$(2)/floorplan.done: $(2)/floorplan.key $(2)/synth.done
	rm -f $(2)/results/asap7/$(3)/base/2_* $(2)/results/asap7/$(3)/base/3_*
	$$(call flow_engine,$(2),$(3),$(4),do-floorplan)
	touch $$@

$(2)/place.key: $(2)/floorplan.key FORCE
	@$$(FLOW_STAMP) $$@ $(2)/floorplan.key

$(2)/global.done: $(2)/place.key $(2)/floorplan.done
	rm -f $(2)/results/asap7/$(3)/base/3_* $(2)/place.done
	$$(call flow_engine,$(2),$(3),$(4),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(2)/results/asap7/$(3)/base/3_3_place_gp.odb $(2)/global.odb
	touch $$@

$(2)/place.done: $(2)/global.done
	$$(call flow_engine,$(2),$(3),$(4),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	cp $(2)/results/asap7/$(3)/base/3_place.odb $(2)/placed.odb
	touch $$@

$(call flow_checks,$(2),$(3),global,global.odb)
$(call flow_checks,$(2),$(3),place,placed.odb)

$(2)/placed.png: $(2)/place.done $(ROOT)/flow/lib/picture.tcl $(ROOT)/flow/lib/picture.py
	$$(call flow_openroad,$(2),$(3),$(ROOT)/flow/lib/picture.tcl,VHM_DB=$(2)/placed.odb VHM_BOXES=$(2)/placed.boxes) \
	  > $(2)/picture.log 2>&1
	$$(PYTHON_EXE) $(ROOT)/flow/lib/picture.py $(2)/placed.boxes $$@

.PHONY: synth-$(1) floorplan-$(1) global-$(1) place-$(1) timing-$(1) check-$(1) picture-$(1)
synth-$(1): $(2)/synth.done
floorplan-$(1): $(2)/floorplan.done
global-$(1): $(2)/global.done $(2)/timing.global.done $(2)/check.global.done
place-$(1): $(2)/place.done $(2)/timing.place.done $(2)/check.place.done
timing-$(1): $(2)/timing.place.done
check-$(1): $(2)/check.place.done
picture-$(1): $(2)/placed.png
endef

$(eval $(call flow_level,bank,$(FLOW_BUILD)/vhm_bank,vhm_bank,$(ROOT)/rtl))
$(eval $(call flow_level,ray,$(FLOW_BUILD)/vhm_ray,vhm_ray,$(ROOT)/rtl))
$(eval $(call flow_level,top,$(FLOW_BUILD)/vhm_top,vhm_top,$(ROOT)/rtl))

# Stages from the clock tree to GDS, with their settings on top of the level's own
flow_layout_engine = $(call flow_engine,$(1),$(2),$(3),-f $(ROOT)/flow/lib/layout.mk $(4))
# The stage and flow variant that give a level's final database: $(call flow_final,NAME)
flow_final = $(if $(FLOW_ECO_$(1)),eco,route)
flow_variant = $(if $(FLOW_ECO_$(1)),eco,base)

# Rules of one level from the clock tree on: $(call flow_layout,NAME,WORK,LEVEL,RTL_DIRS)
# Each stage keeps its database in WORK: cts.odb, grt.odb, final.odb (routed and filled), final.gds.
define flow_layout
$(2)/layout.key: $(2)/place.key FORCE
	@$$(FLOW_STAMP) $$@ $(2)/place.key $$(FLOW_LAYOUT_FILES) $$(call flow_level_files,$(3),$$(FLOW_LEVEL_LAYOUT)) \
	  $$(FLOW_LAYOUT_EXTRA_$(3))

$(2)/cts.done: $(2)/layout.key $(2)/place.done
	rm -f $(2)/results/asap7/$(3)/base/[456]_* $(2)/grt.done $(2)/route.done $(2)/gds.done $(2)/views.done
	$$(call flow_layout_engine,$(2),$(3),$(4),do-4_1_cts do-4_cts)
	cp $(2)/results/asap7/$(3)/base/4_cts.odb $(2)/cts.odb
	touch $$@

$(2)/grt.done: $(2)/cts.done
	$$(call flow_layout_engine,$(2),$(3),$(4),do-5_1_grt)
	cp $(2)/results/asap7/$(3)/base/5_1_grt.odb $(2)/grt.odb
	touch $$@

# The final report writes the database and the DEF before it extracts parasitics
$(2)/route.done: $(2)/grt.done
	$$(call flow_layout_engine,$(2),$(3),$(4),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	cp $(2)/results/asap7/$(3)/base/6_final.odb $(2)/final.odb
	touch $$@

# A level that closes its last misses by an ECO (FLOW_ECO_NAME set) takes its final database and
# GDS from the ECO's flow variant
$(2)/gds.done: $(2)/$(call flow_final,$(1)).done
	$$(call flow_layout_engine,$(2),$(3),$(4),FLOW_VARIANT=$(call flow_variant,$(1)) do-gds)
	cp $(2)/results/asap7/$(3)/$(call flow_variant,$(1))/6_final.gds $(2)/final.gds
	touch $$@

# Hand-off views: each corner's Liberty and SPEF in a session of its own, then LEF, netlist and SDC
$(2)/views.done: $(2)/$(call flow_final,$(1)).done $(ROOT)/flow/lib/views.tcl $(ROOT)/flow/lib/views_derate.tcl \
  $(ROOT)/flow/lib/liberty_arcs.py $(ROOT)/constraints/$(3).views.sdc
	mkdir -p $(2)/views
	for corner in slow typical fast; do \
	  $$(call flow_openroad,$(2),$(3),$(ROOT)/flow/lib/views.tcl,VHM_DB=$(2)/final.odb VHM_VIEWS=$(2)/views VHM_CORNER=$$$$corner) \
	    > $(2)/views/$$$$corner.log 2>&1 || { tail -20 $(2)/views/$$$$corner.log; exit 1; }; \
	  $$(PYTHON_EXE) $(ROOT)/flow/lib/liberty_arcs.py $(2)/views/$(3)_$$$$corner.lib || exit 1; \
	done
	$$(call flow_openroad,$(2),$(3),$(ROOT)/flow/lib/views.tcl,VHM_DB=$(2)/final.odb VHM_VIEWS=$(2)/views VHM_CORNER=design) \
	  > $(2)/views/design.log 2>&1 || { tail -20 $(2)/views/design.log; exit 1; }
	touch $$@

$(2)/routed.png: $(2)/$(call flow_final,$(1)).done $(ROOT)/flow/lib/picture.tcl $(ROOT)/flow/lib/picture.py
	$$(call flow_openroad,$(2),$(3),$(ROOT)/flow/lib/picture.tcl,VHM_DB=$(2)/final.odb VHM_BOXES=$(2)/routed.boxes) \
	  > $(2)/picture.log 2>&1
	$$(PYTHON_EXE) $(ROOT)/flow/lib/picture.py $(2)/routed.boxes $$@

.PHONY: cts-$(1) grt-$(1) route-$(1) gds-$(1) views-$(1) signoff-$(1) routed-picture-$(1)
cts-$(1): $(2)/cts.done
grt-$(1): $(2)/grt.done
route-$(1): $(2)/route.done
gds-$(1): $(2)/gds.done
views-$(1): $(2)/views.done
routed-picture-$(1): $(2)/routed.png
signoff-$(1): $(2)/$(call flow_final,$(1)).done $(2)/gds.done $(2)/views.done
	cd $(ROOT) && signoff run signoff/$(3).toml --out $(BUILD)/signoff/$(3)
endef

$(eval $(call flow_layout,bank,$(FLOW_BUILD)/vhm_bank,vhm_bank,$(ROOT)/rtl))

# ECO on a level's routed database: $(call flow_eco,NAME,WORK,LEVEL,RTL_DIRS)
# Two rounds, each a stage with its own key, on the database before it with parasitics extracted
# in a session of their own. The routed round (flow/lib/eco.tcl) repairs port-register and
# register clock pins, slew and hold to the level's margin and routes every wire again. Its route
# moves hold by up to 26 ps on the top, so the swap round (flow/lib/eco_swap.tcl) closes what is
# left by threshold-voltage swaps, which keep every wire. The stock final report then writes the
# final database. A change to the swap round alone reruns only that round. Settings are in
# flow/lib/eco_route.mk and flow/lib/eco_swap.mk.
include $(ROOT)/flow/lib/eco_swap.mk
define flow_eco
$(2)/eco_route.key: $(2)/layout.key FORCE
	@$$(FLOW_STAMP) $$@ $(2)/layout.key $$(FLOW_ECO_ROUTE_FILES)

$(2)/eco_swap.key: $(2)/eco_route.key FORCE
	@$$(FLOW_STAMP) $$@ $(2)/eco_route.key $$(FLOW_ECO_SWAP_FILES)

$(2)/eco_route.done: $(2)/eco_route.key $(2)/route.done
	rm -rf $(2)/results/asap7/$(3)/eco $(2)/eco.done $(2)/gds.done $(2)/views.done $(2)/eco.*.log
	mkdir -p $(2)/results/asap7/$(3)/eco
	cp $(2)/results/asap7/$(3)/base/6_final.odb $(2)/results/asap7/$(3)/eco/6_0_eco_in.odb
	cp $(2)/results/asap7/$(3)/base/6_1_fill.sdc $(2)/results/asap7/$(3)/eco/6_0_eco_in.sdc
	$$(call flow_eco_round,$(2),$(3),$(4),1,eco.tcl,)
	cp $(2)/results/asap7/$(3)/eco/6_1_fill.odb $(2)/results/asap7/$(3)/eco/6_0_eco_routed.odb
	cp $(2)/results/asap7/$(3)/eco/6_1_fill.sdc $(2)/results/asap7/$(3)/eco/6_0_eco_routed.sdc
	touch $$@

$(2)/eco.done: $(2)/eco_swap.key $(2)/eco_route.done
	rm -f $(2)/gds.done $(2)/views.done $(2)/eco.2.log
	cp $(2)/results/asap7/$(3)/eco/6_0_eco_routed.odb $(2)/results/asap7/$(3)/eco/6_0_eco_in.odb
	cp $(2)/results/asap7/$(3)/eco/6_0_eco_routed.sdc $(2)/results/asap7/$(3)/eco/6_0_eco_in.sdc
	$$(call flow_eco_round,$(2),$(3),$(4),2,eco_swap.tcl,HOLD_SLACK_MARGIN=$$(ECO_LAST_HOLD_MARGIN))
	cp $(2)/results/asap7/$(3)/eco/6_1_fill.sdc $(2)/results/asap7/$(3)/eco/6_final.sdc
	$$(call flow_layout_engine,$(2),$(3),$(4),FLOW_VARIANT=eco do-6_report) > $(2)/eco_report.log 2>&1 \
	  || { tail -20 $(2)/eco_report.log; exit 1; }
	cp $(2)/results/asap7/$(3)/eco/6_final.odb $(2)/final.odb
	touch $$@

.PHONY: eco-$(1)
eco-$(1): $(2)/eco.done
endef

# One ECO round on eco/6_0_eco_in: $(call flow_eco_round,WORK,LEVEL,RTL_DIRS,ROUND,SCRIPT,SETTINGS)
define flow_eco_round
	$(call flow_openroad,$(1),$(2),$(ROOT)/flow/lib/extract.tcl,VHM_DB=$(1)/results/asap7/$(2)/eco/6_0_eco_in.odb \
	  VHM_SPEF=$(1)/results/asap7/$(2)/eco/6_0_eco_in.spef) > $(1)/eco_extract.$(4).log 2>&1 \
	  || { tail -20 $(1)/eco_extract.$(4).log; exit 1; }
	rm -f $(1)/results/asap7/$(2)/eco/6_1_fill.odb
	$(call flow_layout_engine,$(1),$(2),$(3),FLOW_VARIANT=eco $(6) \
	    RUN_SCRIPT=$(ROOT)/flow/lib/$(5) RUN_LOG_NAME_STEM=6_0_eco_$(4) VHM_ECO_IN=6_0_eco_in \
	    VHM_ECO_SPEF=$(1)/results/asap7/$(2)/eco/6_0_eco_in.spef run) \
	  > $(1)/eco.$(4).log 2>&1 || { tail -30 $(1)/eco.$(4).log; exit 1; }
	grep -h '^eco\|^  worst\|^swap' $(1)/eco.$(4).log | tail -30
endef

# The placement check must reject a database that breaks its settings
# Each case edits the globally placed database or the settings after they are read.
.PHONY: check-placed-rejects
check-placed-rejects: $(FLOW_BUILD)/vhm_bank/global.done
	@for case in $(ROOT)/tests/cases/check_placed_*.tcl; do \
	  log=$(FLOW_BUILD)/vhm_bank/$$(basename $$case .tcl).log; \
	  if $(call flow_openroad,$(FLOW_BUILD)/vhm_bank,vhm_bank,$(ROOT)/flow/check_placed.tcl,VHM_DB=$(FLOW_BUILD)/vhm_bank/global.odb VHM_STAGE=global VHM_SETTINGS=$$case) \
	      > $$log 2>&1; then \
	    echo "check_placed passed the bad input $$case"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $$log || { echo "check_placed stopped on $$case without a finding"; tail -5 $$log; exit 1; }; \
	  echo "$$(basename $$case .tcl): $$(grep -h '^FAIL' $$log | head -1)"; \
	done

# The timing report must reject an SDC with a lookup that matches nothing or an unconstrained endpoint
.PHONY: timing-rejects
timing-rejects: $(FLOW_BUILD)/vhm_bank/global.done
	@for case in $(ROOT)/tests/cases/report_timing_*.sdc; do \
	  log=$(FLOW_BUILD)/vhm_bank/$$(basename $$case .sdc).log; \
	  if $(call flow_openroad,$(FLOW_BUILD)/vhm_bank,vhm_bank,$(ROOT)/flow/lib/report_timing.tcl,VHM_DB=$(FLOW_BUILD)/vhm_bank/global.odb VHM_MODE=func VHM_SDC=$$case) \
	      > $$log 2>&1; then \
	    echo "report_timing passed the bad input $$case"; exit 1; \
	  fi; \
	  echo "$$(basename $$case .sdc): $$(grep -h -m1 'FAIL\|Error' $$log)"; \
	done

# Continuous integration: the bank through global placement, its timing checks and the floorplan check
.PHONY: ci-flow
ci-flow: global-bank check-placed-rejects timing-rejects

# The top reads its blocks through their views
-include $(ROOT)/flow/vhm_top/views.mk

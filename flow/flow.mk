# Physical flow: synthesis, floorplan, scan and placement of each level
#
# Each stage keeps a key file holding a hash of its inputs' content and of the stage before it.
# A key file is rewritten only when that hash changes, so a stage reruns on new content and
# never on a new date alone.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
FLOW_BUILD := $(BUILD)/flow
OPENROAD ?= openroad

# The platform overwrites DONT_USE_CELLS from a design's settings, so it goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_STAMP := VHM_ROOT=$(ROOT) sh $(ROOT)/flow/lib/stamp.sh
FLOW_LIB_FILES := $(sort $(wildcard $(ROOT)/flow/lib/*.tcl $(ROOT)/flow/lib/*.mk $(ROOT)/flow/lib/*.sh))
FLOW_SDC_FILES = $(sort $(wildcard $(ROOT)/constraints/*.sdc $(ROOT)/constraints/*.tcl))

# Stage engine for one level: $(call flow_engine,WORK,LEVEL,RTL_DIRS,TARGETS)
flow_engine = cd $(ROOT) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(2)/config.mk WORK_HOME=$(1) FLOW_HOME=$(FLOW_HOME) \
  VHM_ROOT=$(ROOT) VHM_RTL_DIRS="$(3)" VHM_WORK=$(1) NUM_CORES=$(NUM_CORES) \
  VHM_SETTINGS=$(wildcard $(1)/settings.tcl) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(4)

# Own OpenROAD scripts on a level's database: $(call flow_openroad,WORK,LEVEL,SCRIPT,VARIABLES)
flow_openroad = cd $(ROOT) && env VHM_ROOT=$(ROOT) VHM_WORK=$(1) VHM_LEVEL=$(2) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  LIB_FILES="$$(cat $(1)/lib_files.txt)" $(4) \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit $(3)

.PHONY: FORCE
FORCE:

# Rules of one level: $(call flow_level,NAME,WORK,LEVEL,RTL_DIRS)
define flow_level
$(2)/synth.key: FORCE
	@$$(FLOW_STAMP) $$@ $$(sort $$(wildcard $$(addsuffix /*.sv,$(4)))) $(ROOT)/rtl/vhm_pkg.sv \
	  $(ROOT)/flow/$(3)/config.mk $$(FLOW_SDC_FILES) $(ROOT)/flow/lib/orfs.mk

$(2)/synth.done: $(2)/synth.key
	rm -rf $(2)/results $(2)/logs $(2)/reports $(2)/objects
	$$(call flow_engine,$(2),$(3),$(4),do-yosys-canonicalize do-yosys)
	$$(call flow_engine,$(2),$(3),$(4),print-LIB_FILES) | sed -n 's/^LIB_FILES: //p' > $(2)/lib_files.txt
	$$(call flow_engine,$(2),$(3),$(4),print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS) \
	  | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ' > $(2)/lef_files.txt
	cp $(2)/results/asap7/$(3)/base/1_2_yosys.v $(2)/synth.v
	$$(call flow_openroad,$(2),$(3),$(ROOT)/flow/lib/scan_swap.tcl,LEF_FILES="$$$$(cat $(2)/lef_files.txt)" \
	  VHM_NETLIST=$(2)/synth.v VHM_SCAN_NETLIST=$(2)/results/asap7/$(3)/base/1_2_yosys.v)
	$$(call flow_engine,$(2),$(3),$(4),do-1_synth)
	$$(call flow_openroad,$(2),$(3),$(ROOT)/flow/lib/count_cells.tcl,VHM_DB=$(2)/results/asap7/$(3)/base/1_synth.odb) \
	  | tee $(2)/synth.cells.txt
	touch $$@

$(2)/floorplan.key: $(2)/synth.key FORCE
	@$$(FLOW_STAMP) $$@ $(2)/synth.key $$(FLOW_LIB_FILES) $$(wildcard $(ROOT)/flow/$(3)/*.tcl)

$(2)/floorplan.done: $(2)/floorplan.key $(2)/synth.done
	rm -f $(2)/results/asap7/$(3)/base/2_* $(2)/results/asap7/$(3)/base/3_*
	$$(call flow_engine,$(2),$(3),$(4),do-floorplan)
	touch $$@

$(2)/place.key: $(2)/floorplan.key FORCE
	@$$(FLOW_STAMP) $$@ $(2)/floorplan.key

$(2)/place.done: $(2)/place.key $(2)/floorplan.done
	rm -f $(2)/results/asap7/$(3)/base/3_*
	$$(call flow_engine,$(2),$(3),$(4),do-place)
	cp $(2)/results/asap7/$(3)/base/3_place.odb $(2)/placed.odb
	touch $$@

$(2)/timing.done: $(2)/place.done
	$$(call flow_openroad,$(2),$(3),$(ROOT)/flow/lib/report_timing.tcl,VHM_DB=$(2)/placed.odb VHM_MODE=func) \
	  > $(2)/timing.func.log 2>&1 || { tail -40 $(2)/timing.func.log; exit 1; }
	$$(call flow_openroad,$(2),$(3),$(ROOT)/flow/lib/report_timing.tcl,VHM_DB=$(2)/placed.odb VHM_MODE=shift) \
	  > $(2)/timing.shift.log 2>&1 || { tail -40 $(2)/timing.shift.log; exit 1; }
	grep -h -A3 '^summary' $(2)/timing.func.log $(2)/timing.shift.log
	touch $$@

$(2)/check.done: $(2)/place.done $(ROOT)/flow/check_placed.tcl $(ROOT)/flow/$(3)/setup.tcl
	$$(call flow_openroad,$(2),$(3),$(ROOT)/flow/check_placed.tcl,VHM_DB=$(2)/placed.odb) \
	  2>&1 | tee $(2)/check_placed.log; test $$$${PIPESTATUS[0]} -eq 0
	touch $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) timing-$(1) check-$(1)
synth-$(1): $(2)/synth.done
floorplan-$(1): $(2)/floorplan.done
place-$(1): $(2)/place.done $(2)/timing.done $(2)/check.done
timing-$(1): $(2)/timing.done
check-$(1): $(2)/check.done
endef

$(eval $(call flow_level,bank,$(FLOW_BUILD)/vhm_bank,vhm_bank,$(ROOT)/rtl))
$(eval $(call flow_level,ray,$(FLOW_BUILD)/vhm_ray,vhm_ray,$(ROOT)/rtl))
$(eval $(call flow_level,top,$(FLOW_BUILD)/vhm_top,vhm_top,$(ROOT)/rtl))
$(eval $(call flow_level,stub,$(FLOW_BUILD)/stub,vhm_bank,$(FLOW_BUILD)/stub/rtl $(ROOT)/rtl))

# The placement check must reject a floorplan that breaks its settings
.PHONY: check-placed-rejects
check-placed-rejects: $(FLOW_BUILD)/vhm_bank/place.done
	@for case in $(ROOT)/tests/cases/check_placed_*.tcl; do \
	  if $(call flow_openroad,$(FLOW_BUILD)/vhm_bank,vhm_bank,$(ROOT)/flow/check_placed.tcl,VHM_DB=$(FLOW_BUILD)/vhm_bank/placed.odb VHM_SETTINGS=$$case) \
	      > $(FLOW_BUILD)/vhm_bank/$$(basename $$case .tcl).log 2>&1; then \
	    echo "check_placed passed the bad input $$case"; exit 1; \
	  fi; \
	  grep -h '^FAIL' $(FLOW_BUILD)/vhm_bank/$$(basename $$case .tcl).log | head -5; \
	done

.PHONY: ci-flow
ci-flow: place-bank check-placed-rejects

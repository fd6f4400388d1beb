# The project's own sign-off checks (doc/checks.rst)
#
# CHECKS_STAGE picks the databases: final for sign-off, placed while the flow is not yet through.
# CHECKS_REVISION picks the revision: 1 is the base, 2 the ECO revision (databases in NAME_eco).

CHECKS_REVISION ?= 1
ifneq ($(words $(filter 1 2,$(CHECKS_REVISION))) $(words $(CHECKS_REVISION)),1 1)
$(error CHECKS_REVISION is "$(CHECKS_REVISION)", which is neither 1 nor 2)
endif
CHECKS_SUFFIX := $(if $(filter 2,$(CHECKS_REVISION)),_eco)
CHECKS_BUILD := $(BUILD)/checks$(CHECKS_SUFFIX)
CHECKS_STAGE ?= final
CHECKS_PLATFORM ?= /opt/orfs/flow/platforms/asap7
CHECKS_TIMEOUT ?= 900
CHECKS_OPENROAD = timeout $(CHECKS_TIMEOUT) openroad -no_init -no_splash -threads 2 -exit
CHECKS_STA = timeout $(CHECKS_TIMEOUT) sta -no_init -no_splash -threads 4 -exit
CHECKS_LEVELS := vhm_bank vhm_ray vhm_top
CHECKS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Revision 2's RTL is the patched copy that make rev2-rtl writes
CHECKS_RTL ?= $(if $(filter 2,$(CHECKS_REVISION)),$(BUILD)/rev2/rtl,$(ROOT)/rtl)
CHECKS_MODELS := $(sort $(wildcard $(CHECKS_RTL)/models/*.sv))

# Inputs of each level
define checks_inputs
CHECKS_FLOW_$(1) ?= $(BUILD)/flow/$(1)$(CHECKS_SUFFIX)
CHECKS_SIGNOFF_$(1) ?= $(BUILD)/signoff/$(1)$(CHECKS_SUFFIX)
CHECKS_DB_$(1) ?= $$(CHECKS_FLOW_$(1))/$$(CHECKS_STAGE).odb
CHECKS_CHAINS_$(1) ?= $$(CHECKS_FLOW_$(1))/scan_chains.txt
CHECKS_LIBS_$(1) ?= $$(CHECKS_FLOW_$(1))/lib_files.txt
CHECKS_SDC_$(1) ?= $(ROOT)/constraints/$(1).func.sdc
CHECKS_REPORT_$(1) ?= $$(CHECKS_SIGNOFF_$(1))/report.json
CHECKS_SPEF_$(1) ?= $$(if $$(filter final,$$(CHECKS_STAGE)),$$(CHECKS_SIGNOFF_$(1))/parasitics/SS.spef)
CHECKS_SPEF_FAST_$(1) ?= $$(CHECKS_SIGNOFF_$(1))/parasitics/FF.spef
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_inputs,$(level))))

CHECKS_NETLISTS = $(CHECKS_BUILD)/$(CHECKS_STAGE)/netlist
CHECKS_CELLS := $(CHECKS_BUILD)/cells/asap7_cells.v

.PHONY: signoff-own signoff-own-eco checks-inputs checks-bad checks-xcheck checks-xcheck-netlist checks-ir checks-clock-slew checks-flat-timing
.PHONY: $(foreach level,bank ray top,checks-scan-$(level) checks-levels-$(level) checks-clocks-$(level) checks-clock-tree-$(level))
.PHONY: checks-clock-figures

# Every check runs, and the summary lists those that failed. As in sign-off, a failed check with a
# row in signoff/pending is open and does not fail the target.
CHECKS_ALL := checks-xcheck checks-xcheck-netlist \
	checks-scan-bank checks-scan-ray checks-scan-top \
	checks-levels-bank checks-levels-ray checks-levels-top \
	checks-clocks-bank checks-clocks-ray checks-clocks-top \
	checks-flat-timing checks-ir checks-clock-slew

CHECKS_SUBJECT = the $(CHECKS_STAGE) databases$(if $(filter 2,$(CHECKS_REVISION)), of revision 2)

signoff-own:
	@failed=""; \
	for check in $(CHECKS_ALL); do \
		echo "== $$check"; \
		$(CHECKS_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	echo "== own checks on $(CHECKS_SUBJECT)"; \
	unlisted=""; \
	for check in $(CHECKS_ALL); do \
		case " $$failed " in \
		*" $$check "*) \
			if grep -q "^$$check " $(ROOT)/signoff/pending; then \
				echo "OPEN  $$check (signoff/pending)"; \
			else \
				echo "FAIL  $$check"; unlisted="$$unlisted $$check"; \
			fi;; \
		*) echo "PASS  $$check";; \
		esac; \
	done; \
	test -z "$$unlisted"

# The same checks on revision 2, in build/checks_eco. A missing input fails the target even where
# the check that reads it has a row in signoff/pending.
signoff-own-eco:
	@inputs=0; checks=0; \
	echo "== checks-inputs"; \
	$(CHECKS_MAKE) checks-inputs CHECKS_REVISION=2 || inputs=1; \
	$(CHECKS_MAKE) signoff-own CHECKS_REVISION=2 || checks=1; \
	[ $$inputs -eq 0 ] || echo "FAIL  checks-inputs (revision 2 inputs missing, listed first)"; \
	test $$inputs -eq 0 -a $$checks -eq 0

# Inputs of the revision's checks
# A Liberty list must not name the other revision's files, because the clock figures and the flat
# timing would then read the other revision's blocks without an error.
CHECKS_OTHER_FLOW := $(foreach level,$(CHECKS_LEVELS),$(BUILD)/flow/$(level)$(if $(CHECKS_SUFFIX),,_eco)/)
CHECKS_INPUTS = $(sort $(CHECKS_RTL)/vhm_pkg.sv \
	$(foreach level,$(CHECKS_LEVELS),$(CHECKS_DB_$(level)) $(CHECKS_CHAINS_$(level)) $(CHECKS_LIBS_$(level)) \
		$(CHECKS_REPORT_$(level)) $(CHECKS_SPEF_$(level))) \
	$(foreach corner,$(CLOCK_CORNERS),$(subst %,$(corner),$(CLOCK_SPEF_PATTERN))) \
	$(foreach spef,$(FLAT_SPEF_slow) $(FLAT_SPEF_fast),$(lastword $(subst =, ,$(spef)))))

checks-inputs:
	@failed=0; \
	for file in $(CHECKS_INPUTS); do \
		test -f $$file || { echo "FAIL  revision $(CHECKS_REVISION): no $$file"; failed=1; }; \
	done; \
	for list in $(sort $(foreach level,$(CHECKS_LEVELS),$(CHECKS_LIBS_$(level)))); do \
		test -f $$list || continue; \
		for file in $$(cat $$list); do \
			test -f $$file || { echo "FAIL  revision $(CHECKS_REVISION): no $$file, named in $$list"; failed=1; }; \
		done; \
		for folder in $(CHECKS_OTHER_FLOW); do \
			if grep -q -F $$folder $$list; then \
				echo "FAIL  revision $(CHECKS_REVISION): $$list names files in $$folder"; failed=1; \
			fi; \
		done; \
	done; \
	test $$failed -eq 0 && echo "ok   revision $(CHECKS_REVISION): $(words $(CHECKS_INPUTS)) inputs and the files of the Liberty lists"

# Cell models
$(CHECKS_CELLS): $(ROOT)/checks/cell_models.py
	mkdir -p $(@D)
	python3 $(ROOT)/checks/cell_models.py --lib-dir $(CHECKS_PLATFORM)/lib/NLDM --out $@

# Netlists of the databases
define checks_netlist
$(CHECKS_NETLISTS)/$(1).v: $$(CHECKS_DB_$(1)) $(ROOT)/checks/write_netlist.tcl
	mkdir -p $$(@D)
	cd $(ROOT) && CHECKS_DB=$$< CHECKS_NETLIST=$$@.tmp $$(CHECKS_OPENROAD) checks/write_netlist.tcl \
		> $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_netlist,$(level))))

# Four-state check: $(call checks_xcheck,NAME,SOURCES)
# A failed elaboration prints the simulator's own lines, since the cause is often a tool limit.
XCHECK_RTL := $(CHECKS_RTL)/vhm_pkg.sv $(filter-out %/vhm_pkg.sv,$(sort $(wildcard $(CHECKS_RTL)/*.sv))) \
	$(CHECKS_MODELS) $(ROOT)/checks/icg_model.v
XCHECK_NAME ?= rtl
XCHECK_NETLIST = $(CHECKS_CELLS) $(CHECKS_MODELS) $(foreach level,$(CHECKS_LEVELS),$(CHECKS_NETLISTS)/$(level).v)

define checks_xcheck
	@mkdir -p $(CHECKS_BUILD)/xcheck/$(1)
	@cd $(ROOT) && iverilog -g2012 -o $(CHECKS_BUILD)/xcheck/$(1)/sim.vvp -s xcheck_tb \
		$(2) checks/xcheck_tb.sv > $(CHECKS_BUILD)/xcheck/$(1)/build.log 2>&1 \
		|| { grep -v 'sorry: constant selects' $(CHECKS_BUILD)/xcheck/$(1)/build.log | head -20; \
		     echo "XCHECK FAIL ($(1) does not elaborate)"; exit 1; }
	@timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_BUILD)/xcheck/$(1)/sim.vvp > $(CHECKS_BUILD)/xcheck/$(1)/run.log 2>&1; \
		code=$$?; grep '^XCHECK' $(CHECKS_BUILD)/xcheck/$(1)/run.log; \
		test $$code -eq 0 && test "$$(grep '^XCHECK' $(CHECKS_BUILD)/xcheck/$(1)/run.log | tail -1)" = "XCHECK PASS" \
		|| { echo "XCHECK FAIL ($(1), exit $$code, $(CHECKS_BUILD)/xcheck/$(1)/run.log)"; exit 1; }
endef

checks-xcheck:
	$(call checks_xcheck,$(XCHECK_NAME),$(XCHECK_RTL))

checks-xcheck-netlist: $(XCHECK_NETLIST)
	$(call checks_xcheck,$(CHECKS_STAGE),$(XCHECK_NETLIST))

# Scan shift through every chain: $(call checks_scan,LEVEL,NETLISTS,CHAINS)
define checks_scan
	cd $(ROOT) && python3 checks/scan_shift.py --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) \
		$(foreach chains,$(3),--chains $(chains)) --cells $(CHECKS_CELLS) --models $(CHECKS_MODELS) \
		--bench checks/scan_tb.sv --out $(CHECKS_BUILD)/$(CHECKS_STAGE)/scan/$(1) --timeout $(CHECKS_TIMEOUT)
endef

checks-scan-bank: $(CHECKS_CELLS) $(CHECKS_NETLISTS)/vhm_bank.v
	$(call checks_scan,vhm_bank,$(CHECKS_NETLISTS)/vhm_bank.v,$(CHECKS_CHAINS_vhm_bank)@0)

checks-scan-ray: $(CHECKS_CELLS) $(CHECKS_NETLISTS)/vhm_ray.v
	$(call checks_scan,vhm_ray,$(CHECKS_NETLISTS)/vhm_ray.v,$(CHECKS_CHAINS_vhm_ray)@0)

# Top chains 0 to 3 are the top's own, 4 to 7 pass through RAY and 8 + 4b to 11 + 4b through BANK b
checks-scan-top: $(CHECKS_CELLS) $(foreach level,$(CHECKS_LEVELS),$(CHECKS_NETLISTS)/$(level).v)
	$(call checks_scan,vhm_top,$(foreach level,$(CHECKS_LEVELS),$(CHECKS_NETLISTS)/$(level).v),\
		$(CHECKS_CHAINS_vhm_top)@0 $(CHECKS_CHAINS_vhm_ray)@4 \
		$(CHECKS_CHAINS_vhm_bank)@8 $(CHECKS_CHAINS_vhm_bank)@12 $(CHECKS_CHAINS_vhm_bank)@16 $(CHECKS_CHAINS_vhm_bank)@20)

# Floorplan targets and clock figures on each database
define checks_database
checks-levels-$(2):
	cd $(ROOT) && CHECKS_LEVEL=$(1) CHECKS_DB=$$(CHECKS_DB_$(1)) $$(CHECKS_OPENROAD) checks/levels.tcl

checks-clock-tree-$(2):
	@test -f $$(CHECKS_LIBS_$(1)) || { echo "FAIL $(1): clock figures not available, no $$(CHECKS_LIBS_$(1))"; exit 1; }
	cd $(ROOT) && CHECKS_LEVEL=$(1) CHECKS_DB=$$(CHECKS_DB_$(1)) CHECKS_SDC=$$(CHECKS_SDC_$(1)) \
		CHECKS_SPEF=$$(CHECKS_SPEF_$(1)) CHECKS_PLATFORM=$(CHECKS_PLATFORM) LIB_FILES="$$$$(cat $$(CHECKS_LIBS_$(1)))" \
		$$(CHECKS_OPENROAD) checks/clocks.tcl 2>&1 | grep -v 'STA-1212'; \
		test $$$${PIPESTATUS[0]} -eq 0
endef
$(eval $(call checks_database,vhm_bank,bank))
$(eval $(call checks_database,vhm_ray,ray))
$(eval $(call checks_database,vhm_top,top))

checks-clocks-bank: checks-clock-tree-bank
checks-clocks-ray: checks-clock-tree-ray

# The top's clock figures against the specification's limits
# One session for each corner and mode, with that corner's Liberty (kit, blocks' views) and
# sign-off's parasitics. Arrivals are judged in func at SS (late) and FF (early), the blocks' clock
# pin slew at every corner in both modes, and the hold buffers once.
# Limits of the specification (section Top clock tree): spread by clock and corner, block offset
# by clock, block clock pin slew, and hold buffers
CLOCK_SPREAD_PS ?= clk/SS 100 clk/FF 70 ring_clk/SS 20 ring_clk/FF 20
CLOCK_BLOCK_OFFSET_PS ?= clk 30 ring_clk 60
CLOCK_PIN_SLEW_PS ?= 20
HOLD_BUFFERS_MAX ?= 3000
CLOCK_CORNERS ?= SS TT FF
CLOCK_MODES ?= func shift
CLOCK_DB ?= $(CHECKS_DB_vhm_top)
CLOCK_LIBS ?= $(CHECKS_LIBS_vhm_top)
CLOCK_SPEF_PATTERN ?= $(CHECKS_SIGNOFF_vhm_top)/parasitics/%.spef
CLOCK_SDC_PATTERN ?= $(ROOT)/constraints/vhm_top.%.sdc
CLOCK_OUT ?= $(CHECKS_BUILD)/clock_figures
CLOCK_OPENROAD = timeout $(CHECKS_TIMEOUT) openroad -no_init -no_splash -threads 4 -exit

checks-clock-figures:
	@test -f $(CLOCK_LIBS) || { echo "FAIL clock figures not available, no $(CLOCK_LIBS)"; exit 1; }
	@mkdir -p $(CLOCK_OUT); \
	failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  case $$corner in SS) view=slow;; TT) view=typical;; FF) view=fast;; \
	    *) echo "FAIL clock figures not available, no corner $$corner"; exit 1;; esac; \
	  libs=$$(sed -e "s/_SS_/_$${corner}_/g" -e "s/_slow\.lib/_$$view.lib/g" $(CLOCK_LIBS)); \
	  for mode in $(CLOCK_MODES); do \
	    log=$(CLOCK_OUT)/$$corner.$$mode.log; \
	    start=$$(date +%s); \
	    cd $(ROOT) && CHECKS_CORNER=$$corner CHECKS_MODE=$$mode CHECKS_DB=$(CLOCK_DB) \
	      CHECKS_SDC=$(subst %,$$mode,$(CLOCK_SDC_PATTERN)) CHECKS_SPEF=$(subst %,$$corner,$(CLOCK_SPEF_PATTERN)) \
	      LIB_FILES="$$libs" CLOCK_SPREAD_PS="$(CLOCK_SPREAD_PS)" CLOCK_BLOCK_OFFSET_PS="$(CLOCK_BLOCK_OFFSET_PS)" \
	      CLOCK_PIN_SLEW_PS=$(CLOCK_PIN_SLEW_PS) HOLD_BUFFERS_MAX=$(HOLD_BUFFERS_MAX) \
	      $(CLOCK_OPENROAD) checks/clock_figures.tcl > $$log 2>&1; code=$$?; \
	    grep -E '^(ok|FAIL|clock figures) ' $$log; \
	    if [ $$code -ne 0 ] || ! grep -q "^clock figures $$corner $$mode: pass" $$log; then \
	      failed=1; grep -q '^FAIL ' $$log || { echo "FAIL clock figures $$corner $$mode (exit $$code, $$log)"; tail -5 $$log; }; \
	    fi; \
	    echo "time $$corner $$mode $$(( $$(date +%s) - start )) s"; \
	  done; \
	done; \
	test $$failed -eq 0

# Both parts run, and either fails the target
checks-clocks-top:
	@failed=0; \
	$(CHECKS_MAKE) checks-clock-tree-top || failed=1; \
	$(CHECKS_MAKE) checks-clock-figures || failed=1; \
	test $$failed -eq 0

# Flat timing: the top with the blocks' netlists and every level's parasitics, both modes, slow
# and fast. The memories have one typical view each and take the blocks' 10% derate.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_DERATE := fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x28
FLAT_NETLISTS = $(foreach level,$(CHECKS_LEVELS),$(CHECKS_NETLISTS)/$(level).v)
flat_spef = -=$(CHECKS_SIGNOFF_vhm_top)/parasitics/$(1).spef u_ray=$(CHECKS_SIGNOFF_vhm_ray)/parasitics/$(1).spef \
	$(foreach bank,0 1 2 3,u_bank$(bank)=$(CHECKS_SIGNOFF_vhm_bank)/parasitics/$(1).spef)
FLAT_SPEF_slow ?= $(call flat_spef,SS)
FLAT_SPEF_fast ?= $(call flat_spef,FF)
FLAT_LIBS ?= $(CHECKS_BUILD)/flat/libs.txt
FLAT_TOP ?= vhm_top
FLAT_SDC_PATTERN ?= $(ROOT)/constraints/vhm_top.%.sdc

checks-flat-timing: $(FLAT_NETLISTS)
	@mkdir -p $(CHECKS_BUILD)/flat
	@cat $(CHECKS_LIBS_vhm_bank) $(CHECKS_LIBS_vhm_ray) | tr ' ' '\n' | grep . | sort -u > $(CHECKS_BUILD)/flat/libs.txt
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(CHECKS_BUILD)/flat/$$mode.$$corner.log; \
	  spef="$(FLAT_SPEF_slow)"; [ $$corner = fast ] && spef="$(FLAT_SPEF_fast)"; \
	  cd $(ROOT) && FLAT_TOP=$(FLAT_TOP) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_LIBS=$(FLAT_LIBS) FLAT_CORNER=$$corner \
	    FLAT_SPEF="$$spef" FLAT_SDC=$(subst %,$$mode,$(FLAT_SDC_PATTERN)) FLAT_SDC_OUT=$${log%.log}.sdc FLAT_DERATE="$(FLAT_DERATE)" \
	    $(CHECKS_STA) checks/flat_timing.tcl > $$log 2>&1; code=$$?; \
	  grep '^FLAT' $$log | grep -v '^FLAT PASS'; \
	  if [ $$code -ne 0 ] || ! grep -q '^FLAT PASS' $$log; then \
	    failed=1; grep -q '^FLAT FAIL' $$log || { echo "FLAT FAIL $$mode $$corner (exit $$code, $$log)"; tail -5 $$log; }; \
	  fi; \
	done; done; \
	test $$failed -eq 0

# IR drop of the levels added up
checks-ir:
	cd $(ROOT) && python3 checks/ir_split.py --top $(CHECKS_REPORT_vhm_top) \
		--block vhm_bank=$(CHECKS_REPORT_vhm_bank) --block vhm_ray=$(CHECKS_REPORT_vhm_ray) --limit 3.0 --share 1.5

# Clock-path slew
# No SDC limits clock-path slew, so nothing is measured. A limit added later fails here until the
# measurement at every clock-tree pin, corner and mode is written.
CHECKS_SDC_FILES ?= $(wildcard $(ROOT)/constraints/*.sdc $(ROOT)/constraints/*.tcl)

checks-clock-slew:
	@if grep -l -E -e '^[^#]*set_max_transition.*-clock_path' $(CHECKS_SDC_FILES) /dev/null; then \
		echo "FAIL the constraints above limit clock-path slew, and no check measures it"; exit 1; \
	fi; \
	echo "ok   no clock-path slew limit in $(words $(CHECKS_SDC_FILES)) constraint files"

# Each check on its bad input: each must fail, and for the planted fault
# $(call checks_expect_fail,NAME,MARKER,COMMAND)
define checks_expect_fail
	@echo "== $(1)"; \
	log=$(CHECKS_BUILD)/cases/$(1).log; \
	if ( $(3) ) > $$log 2>&1; then cat $$log; echo "BAD CASE PASSED  $(1)"; exit 1; fi; \
	grep -E -e '$(2)' $$log | head -8; \
	grep -q -E -e '$(2)' $$log || { tail -20 $$log; echo "FAILED, BUT NOT ON THE PLANTED FAULT  $(1)"; exit 1; }; \
	echo "failed as expected  $(1)"
endef

CHECKS_CASE_LEFS := $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECKS_CASE_LIBS := $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	$(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz

$(CHECKS_BUILD)/cases/%.odb: $(ROOT)/tests/cases/checks_levels_bad.tcl
	mkdir -p $(@D)
	cd $(ROOT) && CHECKS_LEFS="$(CHECKS_CASE_LEFS)" CHECKS_CASE_LEVEL=$* CHECKS_CASE_DB=$@ \
		$(CHECKS_OPENROAD) tests/cases/checks_levels_bad.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(CHECKS_BUILD)/cases/clock_figures.odb: $(ROOT)/tests/cases/checks_clock_top.tcl
	mkdir -p $(@D)
	cd $(ROOT) && CHECKS_LEFS="$(CHECKS_CASE_LEFS)" CHECKS_CASE_DB=$@ \
		$(CHECKS_OPENROAD) tests/cases/checks_clock_top.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# The clock figures' bad case at SS: a late flop, a late and slow BANK clock pin, three hold buffers
CLOCK_CASE = CLOCK_MODES=func CLOCK_DB=$(CHECKS_BUILD)/cases/clock_figures.odb \
	CLOCK_LIBS=$(CHECKS_BUILD)/cases/clock_libs.txt CLOCK_SDC_PATTERN=$(ROOT)/tests/cases/checks_clock_top.sdc \
	CLOCK_SPEF_PATTERN=$(ROOT)/tests/cases/checks_clock_top.spef HOLD_BUFFERS_MAX=2 CLOCK_OUT=$(CHECKS_BUILD)/cases/clock_figures

checks-bad: $(CHECKS_CELLS) $(CHECKS_BUILD)/cases/vhm_top.odb $(CHECKS_BUILD)/cases/vhm_bank.odb \
	$(CHECKS_BUILD)/cases/clock_figures.odb
	@mkdir -p $(CHECKS_BUILD)/cases
	@echo $(CHECKS_CASE_LIBS) > $(CHECKS_BUILD)/cases/libs.txt
	$(call checks_expect_fail,xcheck,^XCHECK unknown,\
		$(CHECKS_MAKE) checks-xcheck XCHECK_NAME=bad-sync \
		XCHECK_RTL="$(filter-out %/vhm_sync.sv,$(XCHECK_RTL)) $(ROOT)/tests/cases/checks_xcheck_sync.sv")
	$(call checks_expect_fail,scan,^SCAN chain [012] .*(expected|never),\
		cd $(ROOT) && python3 checks/scan_shift.py --top scan_case --netlist tests/cases/checks_scan_bad.v \
		--chains tests/cases/checks_scan_bad_chains.txt@0 --cells $(CHECKS_CELLS) --bench checks/scan_tb.sv \
		--out $(CHECKS_BUILD)/cases/scan)
	$(call checks_expect_fail,levels-top,^FAIL vhm_top: channel between,\
		$(CHECKS_MAKE) checks-levels-top CHECKS_DB_vhm_top=$(CHECKS_BUILD)/cases/vhm_top.odb)
	$(call checks_expect_fail,levels-bank,^FAIL vhm_bank: (utilization|SLVT),\
		$(CHECKS_MAKE) checks-levels-bank CHECKS_DB_vhm_bank=$(CHECKS_BUILD)/cases/vhm_bank.odb)
	$(call checks_expect_fail,clocks,no tree is built,\
		$(CHECKS_MAKE) checks-clocks-bank CHECKS_DB_vhm_bank=$(CHECKS_BUILD)/cases/vhm_bank.odb \
		CHECKS_SDC_vhm_bank=$(ROOT)/tests/cases/checks_clocks_bad.sdc CHECKS_SPEF_vhm_bank= \
		CHECKS_LIBS_vhm_bank=$(CHECKS_BUILD)/cases/libs.txt)
	@echo $(CHECKS_CASE_LIBS) $(ROOT)/tests/cases/checks_clock_bank_slow.lib > $(CHECKS_BUILD)/cases/clock_libs.txt
	$(call checks_expect_fail,clock-figures-slow,^clock figures SS func: 4 failed,\
		$(CHECKS_MAKE) checks-clock-figures CLOCK_CORNERS=SS $(CLOCK_CASE))
	$(call checks_expect_fail,clock-figures-fast,^FAIL clock figures FF func: not available.*no min_clock_tree_path arc,\
		$(CHECKS_MAKE) checks-clock-figures CLOCK_CORNERS=FF $(CLOCK_CASE))
	$(call checks_expect_fail,clock-figures-spef,^FAIL clock figures SS func: not available.*no parasitics file,\
		$(CHECKS_MAKE) checks-clock-figures CLOCK_CORNERS=SS $(CLOCK_CASE) \
		CLOCK_SPEF_PATTERN=$(ROOT)/tests/cases/checks_clock_missing.spef)
	$(call checks_expect_fail,ir,^FAIL top and vhm_bank add up,\
		$(CHECKS_MAKE) checks-ir CHECKS_REPORT_vhm_top=$(ROOT)/tests/cases/checks_ir_top.json \
		CHECKS_REPORT_vhm_bank=$(ROOT)/tests/cases/checks_ir_bank.json \
		CHECKS_REPORT_vhm_ray=$(ROOT)/tests/cases/checks_ir_ray.json)
	$(call checks_expect_fail,flat-timing,^FLAT FAIL .*negative slack,\
		$(CHECKS_MAKE) checks-flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_TOP=flat_case \
		FLAT_NETLISTS=$(ROOT)/tests/cases/checks_flat_bad.v FLAT_LIBS=$(CHECKS_BUILD)/cases/libs.txt \
		FLAT_SPEF_slow= FLAT_DERATE= FLAT_SDC_PATTERN=$(ROOT)/tests/cases/checks_flat_bad.%.sdc \
		CHECKS_LIBS_vhm_bank=/dev/null CHECKS_LIBS_vhm_ray=/dev/null)
	$(call checks_expect_fail,flat-timing-reference,^FLAT .*: hold -[0-9.]+ ps. d to u_block/r1/D,\
		$(CHECKS_MAKE) checks-flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_TOP=flat_reference \
		FLAT_NETLISTS=$(ROOT)/tests/cases/checks_flat_bad_reference.v FLAT_LIBS=$(CHECKS_BUILD)/cases/libs.txt \
		FLAT_SPEF_slow= FLAT_DERATE= FLAT_SDC_PATTERN=$(ROOT)/tests/cases/checks_flat_bad_reference.%.sdc \
		CHECKS_LIBS_vhm_bank=/dev/null CHECKS_LIBS_vhm_ray=/dev/null)
	$(call checks_expect_fail,flat-timing-pin,^FLAT FAIL .*refer to u_block/r1/CLK. which is no register,\
		$(CHECKS_MAKE) checks-flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_TOP=flat_reference \
		FLAT_NETLISTS=$(ROOT)/tests/cases/checks_flat_bad_reference.v FLAT_LIBS=$(CHECKS_BUILD)/cases/libs.txt \
		FLAT_SPEF_slow= FLAT_DERATE= FLAT_SDC_PATTERN=$(ROOT)/tests/cases/checks_flat_bad_pin.%.sdc \
		CHECKS_LIBS_vhm_bank=/dev/null CHECKS_LIBS_vhm_ray=/dev/null)
	$(call checks_expect_fail,clock-slew,limit clock-path slew,\
		$(CHECKS_MAKE) checks-clock-slew CHECKS_SDC_FILES=$(ROOT)/tests/cases/checks_clock_slew.sdc)
	@echo $(CHECKS_CASE_LIBS) $(BUILD)/flow/vhm_ray/views/vhm_ray_slow.lib > $(CHECKS_BUILD)/cases/base_libs.txt
	$(call checks_expect_fail,inputs,^FAIL  revision 2: .*base_libs.txt names files in .*/flow/vhm_ray/,\
		$(CHECKS_MAKE) checks-inputs CHECKS_REVISION=2 CHECKS_LIBS_vhm_top=$(CHECKS_BUILD)/cases/base_libs.txt)

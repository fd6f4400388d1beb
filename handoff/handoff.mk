# Hand-off to chip integration, per revision and level
#
# A level is handed off only while every build file that its sign-off run read is unchanged since
# that run, so the layout shipped is the one that was judged. The timing reports come from OpenSTA
# reading the hand-off's own files, so they also show that those files read and fit together.

HANDOFF_BUILD := $(BUILD)/handoff
HANDOFF_LEVELS := vhm_bank vhm_ray vhm_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_BLOCKS_vhm_top := vhm_ray vhm_bank
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_STAMP := VHM_ROOT=$(ROOT) sh $(ROOT)/flow/lib/stamp.sh

# Sessions
# Every OpenROAD and OpenSTA session takes one lock, so that one runs at a time whatever make's -j.
HANDOFF_LOCK = flock $(HANDOFF_BUILD)/session.lock
HANDOFF_STA = $(HANDOFF_LOCK) sta -no_init -no_splash -threads 4 -exit
HANDOFF_OPENROAD = $(HANDOFF_LOCK) $(OPENROAD) -no_init -no_splash -threads 4 -exit

# Databases and sign-off runs of each revision
HANDOFF_WORK_base = $(FLOW_BUILD)/$(1)
HANDOFF_SIGNOFF_base = $(BUILD)/signoff/$(1)
HANDOFF_WORK_rev2 = $(FLOW_BUILD)/$(1)_eco
HANDOFF_SIGNOFF_rev2 = $(BUILD)/signoff/$(1)_eco
handoff_relative = $(patsubst $(ROOT)/%,%,$(1))

# The flow's own files that a level's hand-off reads: $(call handoff_views,WORK,LEVEL)
# No stage of the flow is remade from here. A stage that reran would change the database and void
# its sign-off run, so a view that is missing or older than the database stops the target instead.
handoff_views = $(addprefix $(1)/views/,$(2).lef $(2).v $(2).sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef))

# Timing of one level at one corner and mode: $(call handoff_timing,REVISION,LEVEL,WORK,MODE,CORNER)
# The key follows the files the session reads, and the blocks' views of the same revision.
define handoff_timing
$(HANDOFF_BUILD)/$(1)/work/$(2)/$(4)_$(5).key: $(HANDOFF_BUILD)/$(1)/work/$(2)/views.done \
  $(HANDOFF_BUILD)/$(1)/$(2)/$(2).$(4).sdc $(foreach block,$(HANDOFF_BLOCKS_$(2)),$(HANDOFF_BUILD)/$(1)/work/$(block)/views.done) FORCE
	@$$(HANDOFF_STAMP) $$@ $(ROOT)/handoff/timing.tcl $(3)/lib_files.txt $(HANDOFF_BUILD)/$(1)/$(2)/$(2).v \
	  $(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$(5).spef $(HANDOFF_BUILD)/$(1)/$(2)/$(2).$(4).sdc \
	  $(foreach block,$(HANDOFF_BLOCKS_$(2)),$(HANDOFF_BUILD)/$(1)/$(block)/$(block)_$(5).lib)

$(HANDOFF_BUILD)/$(1)/$(2)/timing/$(4)_$(5).txt: $(HANDOFF_BUILD)/$(1)/work/$(2)/$(4)_$(5).key
	mkdir -p $$(@D)
	cd $(ROOT) && env HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$(5) HANDOFF_MODE=$(4) \
	  HANDOFF_FILES=$(HANDOFF_BUILD)/$(1)/$(2) HANDOFF_REVISION_DIR=$(HANDOFF_BUILD)/$(1) \
	  HANDOFF_LIB_LIST=$(3)/lib_files.txt HANDOFF_OUT=$$@.tmp \
	  $$(HANDOFF_STA) handoff/timing.tcl > $(HANDOFF_BUILD)/$(1)/work/$(2)/$(4)_$(5).log 2>&1 \
	  || { tail -20 $(HANDOFF_BUILD)/$(1)/work/$(2)/$(4)_$(5).log; exit 1; }
	grep '^HANDOFF' $(HANDOFF_BUILD)/$(1)/work/$(2)/$(4)_$(5).log
	mv $$@.tmp $$@
endef

# Files of one level: $(call handoff_level,REVISION,LEVEL,WORK,SIGNOFF)
define handoff_level
$(HANDOFF_BUILD)/$(1)/$(2)/signoff.txt: $(4)/report.json $(3)/final.odb $(3)/final.gds $(ROOT)/handoff/signed.py
	mkdir -p $$(@D) $(HANDOFF_BUILD)/$(1)/work/$(2)
	cd $(ROOT) && python3 handoff/signed.py verdict $(call handoff_relative,$(4)/report.json) \
	  $(call handoff_relative,$(3)/final.odb) $(call handoff_relative,$(3)/final.gds) $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF_BUILD)/$(1)/$(2)/ir_drop.txt: $(HANDOFF_BUILD)/$(1)/$(2)/signoff.txt
	cd $(ROOT) && python3 handoff/signed.py ir $(call handoff_relative,$(4)/report.json) $$@.tmp
	mv $$@.tmp $$@

# The layout that sign-off judged
$(HANDOFF_BUILD)/$(1)/$(2)/$(2).gds: $(HANDOFF_BUILD)/$(1)/$(2)/signoff.txt
	cp $(3)/final.gds $$@.tmp
	mv $$@.tmp $$@

# The flow's views: abstract, netlist, Liberty and parasitics of each corner, functional SDC
$(HANDOFF_BUILD)/$(1)/work/$(2)/views.done: $(call handoff_views,$(3),$(2)) $(HANDOFF_BUILD)/$(1)/$(2)/signoff.txt
	for file in $(call handoff_views,$(3),$(2)); do \
	  test -s $$$$file -a $$$$file -nt $(3)/final.odb \
	    || { echo "handoff: $$$$file is empty or older than $(3)/final.odb; write the views again"; exit 1; }; \
	done
	cp $(filter-out %.sdc,$(call handoff_views,$(3),$(2))) $(HANDOFF_BUILD)/$(1)/$(2)/
	cp $(3)/views/$(2).sdc $(HANDOFF_BUILD)/$(1)/$(2)/$(2).func.sdc
	touch $$@

$(HANDOFF_BUILD)/$(1)/$(2)/$(2).func.sdc: $(HANDOFF_BUILD)/$(1)/work/$(2)/views.done
	test -s $$@ && touch $$@

# Shift mode's SDC, as the views stage writes the functional one
$(HANDOFF_BUILD)/$(1)/work/$(2)/sdc.key: $(HANDOFF_BUILD)/$(1)/work/$(2)/views.done FORCE
	@$$(HANDOFF_STAMP) $$@ $(3)/final.odb $(3)/lib_files.txt $(HANDOFF_BUILD)/$(1)/$(2)/$(2)_slow.spef \
	  $$(call flow_sdc_files,$(2)) /opt/signoff/sdc.tcl $(ROOT)/handoff/sdc.tcl $(ROOT)/flow/lib/open.tcl \
	  $(ROOT)/flow/lib/settings.tcl $(ROOT)/flow/$(2)/setup.tcl $$$$(tr ' ' '\n' < $(3)/lib_files.txt | grep '/build/')

$(HANDOFF_BUILD)/$(1)/$(2)/$(2).shift.sdc: $(HANDOFF_BUILD)/$(1)/work/$(2)/sdc.key
	cd $(ROOT) && env VHM_ROOT=$(ROOT) VHM_WORK=$(3) VHM_LEVEL=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  LIB_FILES="$$$$(cat $(3)/lib_files.txt)" VHM_DB=$(3)/final.odb HANDOFF_MODE=shift \
	  HANDOFF_SPEF=$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_slow.spef HANDOFF_OUT=$$@.tmp \
	  $$(HANDOFF_OPENROAD) handoff/sdc.tcl > $(HANDOFF_BUILD)/$(1)/work/$(2)/shift_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_BUILD)/$(1)/work/$(2)/shift_sdc.log; exit 1; }
	mv $$@.tmp $$@

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_timing,$(1),$(2),$(3),$(mode),$(corner))$(newline)))

HANDOFF_FILES_$(1) += $(addprefix $(HANDOFF_BUILD)/$(1)/$(2)/,signoff.txt ir_drop.txt $(2).gds $(2).shift.sdc \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing/$(mode)_$(corner).txt)))
endef

define newline


endef

# Read-back and manifest of one revision: $(call handoff_revision,REVISION)
# The manifest lists every file handed off with its SHA-256, bookkeeping in work/ aside.
define handoff_revision
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(1),$(level),$(call HANDOFF_WORK_$(1),$(level)),\
  $(call HANDOFF_SIGNOFF_$(1),$(level)))))

$(HANDOFF_BUILD)/$(1)/work/read.txt: $$(HANDOFF_FILES_$(1)) $(ROOT)/handoff/read.tcl $(ROOT)/handoff/read_gds.py
	cd $(ROOT) && env HANDOFF_REVISION_DIR=$(HANDOFF_BUILD)/$(1) HANDOFF_LEVELS="$(HANDOFF_LEVELS)" \
	  HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) $$(HANDOFF_OPENROAD) handoff/read.tcl > $$@.tmp 2>&1 \
	  || { cat $$@.tmp; exit 1; }
	$$(PYTHON_EXE) $(ROOT)/handoff/read_gds.py $(HANDOFF_BUILD)/$(1) $(HANDOFF_LEVELS) >> $$@.tmp \
	  || { cat $$@.tmp; exit 1; }
	grep -h '^read\|FAIL' $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF_BUILD)/$(1)/MANIFEST: $(HANDOFF_BUILD)/$(1)/work/read.txt
	cd $(HANDOFF_BUILD)/$(1) && find $(HANDOFF_LEVELS) -type f ! -name '*.tmp' | LC_ALL=C sort | xargs sha256sum > $$@.tmp
	mv $$@.tmp $$@
	@echo "handoff $(1): $$$$(wc -l < $$@) files in $(HANDOFF_BUILD)/$(1)"
endef

$(eval $(call handoff_revision,base))
$(eval $(call handoff_revision,rev2))

.PHONY: handoff handoff-eco handoff-commit-views
handoff: $(HANDOFF_BUILD)/base/MANIFEST

# Revision 2 needs every level's database and sign-off run; without them the target stops here
handoff-eco:
	@missing=""; \
	for level in $(HANDOFF_LEVELS); do \
	  for file in $(FLOW_BUILD)/$${level}_eco/final.odb $(FLOW_BUILD)/$${level}_eco/final.gds \
	      $(BUILD)/signoff/$${level}_eco/report.json; do \
	    test -f $$file || missing="$$missing $$file"; \
	  done; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff-eco: revision 2 is not built and signed off; missing:"; \
	  for file in $$missing; do echo "  $$file"; done; \
	  exit 1; \
	fi
	$(MAKE) --no-print-directory $(HANDOFF_BUILD)/rev2/MANIFEST

# Committed copies of the blocks' views of both revisions, for sign-off's rebuilt check: the base
# revision's in views/, revision 2's in views/rev2/
# The views come out of the flow without a date or a path, and three sessions on one database
# wrote them byte for byte alike, so nothing is normalized. A Liberty copy starts with a comment
# that says where it comes from. The rebuilt check compares LEF and SDC byte for byte, so those
# are copied as built, and views/README.md says where they come from.
HANDOFF_VIEW_BLOCKS := vhm_bank vhm_ray
HANDOFF_VIEW_FILES := $(foreach level,$(HANDOFF_VIEW_BLOCKS),$(addprefix $(level)/,$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) $(level).func.sdc $(level).shift.sdc))

# $(call handoff_commit_views,REVISION,FOLDER)
define handoff_commit_views
	@for file in $(HANDOFF_VIEW_FILES); do \
	  mkdir -p $(ROOT)/$(2)/$$(dirname $$file); \
	  { case $$file in \
	      *.lib) echo "/* Generated by make $@ from $(call handoff_relative,$(HANDOFF_BUILD))/$(1)/$$file; do not edit */";; \
	    esac; \
	    cat $(HANDOFF_BUILD)/$(1)/$$file; } > $(ROOT)/$(2)/$$file.tmp || exit 1; \
	  mv $(ROOT)/$(2)/$$file.tmp $(ROOT)/$(2)/$$file; \
	  echo "$(2)/$$file"; \
	done
endef

.PHONY: handoff-commit-views-eco
handoff-commit-views: $(HANDOFF_BUILD)/base/MANIFEST
	$(call handoff_commit_views,base,views)

# Revision 2's block views need only the blocks' ECO databases, not the top's
handoff-commit-views-eco: $(addprefix $(HANDOFF_BUILD)/rev2/,$(filter %.sdc,$(HANDOFF_VIEW_FILES)))
	$(call handoff_commit_views,rev2,views/rev2)

# The hand-off's own checks on their bad inputs: each must fail, and for the planted fault
HANDOFF_CASES := $(ROOT)/tests/cases/handoff
HANDOFF_CASE_BUILD := $(HANDOFF_BUILD)/cases
HANDOFF_BANK := $(HANDOFF_BUILD)/base/vhm_bank

.PHONY: handoff-rejects
handoff-rejects: $(HANDOFF_BUILD)/base/MANIFEST
	rm -rf $(HANDOFF_CASE_BUILD)
	mkdir -p $(HANDOFF_CASE_BUILD)/timing/vhm_bank $(HANDOFF_CASE_BUILD)/gds/vhm_bank
	ln -s $(HANDOFF_BANK)/vhm_bank.v $(HANDOFF_BANK)/vhm_bank.func.sdc $(HANDOFF_CASE_BUILD)/timing/vhm_bank/
	ln -s $(HANDOFF_CASES)/unannotated.spef $(HANDOFF_CASE_BUILD)/timing/vhm_bank/vhm_bank_slow.spef
	ln -s $(HANDOFF_BANK)/vhm_bank.gds $(HANDOFF_CASE_BUILD)/gds/vhm_bank/
	ln -s $(HANDOFF_CASES)/wrong_size.lef $(HANDOFF_CASE_BUILD)/gds/vhm_bank/vhm_bank.lef
	$(call handoff_expect_fail,stale-report,has changed since the sign-off run,\
	  python3 handoff/signed.py verdict tests/cases/handoff/stale_report.json build/flow/vhm_bank/final.odb \
	  build/flow/vhm_bank/final.gds $(HANDOFF_CASE_BUILD)/signoff.txt)
	$(call handoff_expect_fail,partial-report,SIGNOFF PARTIAL. not a whole run,\
	  python3 handoff/signed.py verdict tests/cases/handoff/partial_report.json build/flow/vhm_bank/final.odb \
	  build/flow/vhm_bank/final.gds $(HANDOFF_CASE_BUILD)/signoff.txt)
	$(call handoff_expect_fail,ir-log,no IR log,\
	  python3 handoff/signed.py ir tests/cases/handoff/ir_report.json $(HANDOFF_CASE_BUILD)/ir_drop.txt)
	$(call handoff_expect_fail,parasitics,loaded nets have no parasitics,\
	  env HANDOFF_LEVEL=vhm_bank HANDOFF_CORNER=slow HANDOFF_MODE=func HANDOFF_FILES=$(HANDOFF_CASE_BUILD)/timing/vhm_bank \
	  HANDOFF_REVISION_DIR=$(HANDOFF_CASE_BUILD)/timing HANDOFF_LIB_LIST=$(FLOW_BUILD)/vhm_bank/lib_files.txt \
	  HANDOFF_OUT=$(HANDOFF_CASE_BUILD)/timing.txt $(HANDOFF_STA) handoff/timing.tcl)
	$(call handoff_expect_fail,gds-size,the LEF gives 80.0 x 80.0,\
	  $(PYTHON_EXE) handoff/read_gds.py $(HANDOFF_CASE_BUILD)/gds vhm_bank)

# $(call handoff_expect_fail,NAME,MARKER,COMMAND)
define handoff_expect_fail
	@log=$(HANDOFF_CASE_BUILD)/$(1).log; \
	if ( cd $(ROOT) && $(3) ) > $$log 2>&1; then cat $$log; echo "BAD CASE PASSED  $(1)"; exit 1; fi; \
	grep -E -e '$(2)' $$log | head -3; \
	grep -q -E -e '$(2)' $$log || { tail -10 $$log; echo "FAILED, BUT NOT ON THE PLANTED FAULT  $(1)"; exit 1; }; \
	echo "failed as expected  $(1)"
endef

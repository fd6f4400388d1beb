# Revision 2: a copy of the frozen rtl/ with the ECO patch applied, in the build folder
REV2_BUILD := $(BUILD)/rev2
REV2_RTL := $(REV2_BUILD)/rtl
REV2_PATCH := $(ROOT)/eco/rev2.patch
REV2_STAMP := VHM_ROOT=$(ROOT) sh $(ROOT)/flow/lib/stamp.sh

.PHONY: rev2-rtl
rev2-rtl: $(REV2_BUILD)/rtl.done

# The copy follows the content of the patch, of every file under rtl/ and of this file, which
# holds only the copy's rules, so that the ECO stages' options in eco/eco.mk don't copy it again
$(REV2_BUILD)/rtl.key: FORCE
	@$(REV2_STAMP) $@ $(REV2_PATCH) $(ROOT)/eco/rev2_rtl.mk $$(find $(ROOT)/rtl -type f | LC_ALL=C sort)

# rtl/ is frozen, so every hunk must apply exactly where it was made. A reject, fuzz, offset or
# reversed hunk fails the target and leaves no copy behind.
$(REV2_BUILD)/rtl.done: $(REV2_BUILD)/rtl.key
	rm -rf $(REV2_RTL) $(REV2_BUILD)/work $@
	mkdir -p $(REV2_BUILD)/work
	cp -R $(ROOT)/rtl $(REV2_BUILD)/work/rtl
	cd $(REV2_BUILD)/work && patch -p0 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	  --reject-file=- < $(REV2_PATCH) > $(REV2_BUILD)/patch.log 2>&1 \
	  || { cat $(REV2_BUILD)/patch.log; rm -rf $(REV2_BUILD)/work; exit 1; }
	if grep -qiE 'offset|fuzz|reject|fail|reversed|ignor|malformed' $(REV2_BUILD)/patch.log; then \
	  cat $(REV2_BUILD)/patch.log; rm -rf $(REV2_BUILD)/work; exit 1; \
	fi
	mv $(REV2_BUILD)/work/rtl $(REV2_RTL)
	rmdir $(REV2_BUILD)/work
	touch $@

# The copy must refuse a patch that needs fuzz, lands at an offset or leaves a reject
.PHONY: rev2-rtl-rejects
rev2-rtl-rejects:
	@for case in $(ROOT)/tests/cases/rev2_bad_*.patch; do \
	  if $(MAKE) --no-print-directory rev2-rtl REV2_PATCH=$$case REV2_BUILD=$(BUILD)/rev2_bad > $(BUILD)/rev2_bad.log 2>&1; then \
	    echo "rev2-rtl applied the bad patch $$case"; exit 1; \
	  fi; \
	  echo "$$(basename $$case .patch): refused"; \
	done

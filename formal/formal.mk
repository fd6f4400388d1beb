# Proofs on the RTL with SymbiYosys: the BANK's order and flush properties, on both revisions
FORMAL_SRC := $(ROOT)/formal
FORMAL_OUT := $(BUILD)/formal
FORMAL_LIMIT := 600
FORMAL_RTL_FILES := vhm_pkg.sv vhm_bank_probe.sv vhm_bank_sequencer.sv
FORMAL_TASKS := prove_rev2 cover_rev2 prove_base cover_base

.PHONY: formal formal-bad

# Every task must end in PASS within the limit: every assertion proved (abc pdr, so a proof that
# ends undecided fails) and every cover statement reached. The counts of proved outputs and
# reached covers must equal the assertions and covers in the task's elaborated model.
formal: $(BUILD)/rev2/rtl.done $(FORMAL_SRC)/bank_order.sv $(FORMAL_SRC)/bank_order.sby
	rm -rf $(FORMAL_OUT)/bank_order && mkdir -p $(FORMAL_OUT)/bank_order/rtl $(FORMAL_OUT)/bank_order/rtl_base
	cp $(addprefix $(REV2_RTL)/,$(FORMAL_RTL_FILES)) $(FORMAL_OUT)/bank_order/rtl/
	cp $(addprefix $(ROOT)/rtl/,$(FORMAL_RTL_FILES)) $(FORMAL_OUT)/bank_order/rtl_base/
	cp $(FORMAL_SRC)/bank_order.sv $(FORMAL_SRC)/bank_order.sby $(FORMAL_OUT)/bank_order/
	@cd $(FORMAL_OUT)/bank_order; \
	for task in $(FORMAL_TASKS); do \
	  start=$$(date +%s); \
	  timeout $(FORMAL_LIMIT) sby -f bank_order.sby $$task > $$task.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then echo "bank_order $$task: FAIL, over $(FORMAL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $$task.log; then \
	    grep -E 'failed|Unreached|ERROR|Error' $$task.log | head -n 5; \
	    echo "bank_order $$task: FAIL, see $(FORMAL_OUT)/bank_order/$$task.log"; exit 1; fi; \
	  model=bank_order_$$task/model/design.il; \
	  if [ $${task%%_*} = prove ]; then \
	    found=$$(grep -c 'engine_0: Proved output' $$task.log); want=$$(grep -c 'FLAVOR "assert"' $$model); what="assertions proved"; \
	  else \
	    found=$$(grep -c 'Reached cover statement' $$task.log); want=$$(grep -c 'FLAVOR "cover"' $$model); what="covers reached"; \
	  fi; \
	  if [ "$$found" -ne "$$want" ] || [ "$$want" -eq 0 ]; then \
	    echo "bank_order $$task: FAIL, $$found of $$want $$what"; exit 1; fi; \
	  echo "bank_order $$task: pass, $$found $$what in $$seconds s"; \
	done

# Broken copies of the RTL that the proof must reject: a sequencer that releases the pipeline while
# a flush runs (both revisions), and a probe pipeline that lets a younger marker pass a re-probing
# update (revision 2). Each must fail on one of the assertions named (joined by +) and not on the
# entry model's own, since the engine reports only the first that it finds.
FORMAL_BAD := hold_flush:rev2:vhm_bank_sequencer.sv:flush_alloc+flush_held+flush_window \
  hold_flush_base:base:vhm_bank_sequencer.sv:flush_alloc+flush_held \
  pass_redo:rev2:vhm_bank_probe.sv:order_marker+order_update+order_alloc+flush_alloc+flush_held+flush_window
FORMAL_SED_hold_flush := s/assign hold = flush_active_q || /assign hold = /
FORMAL_SED_pass_redo := s/assign pass_redo = s2_valid_q/assign pass_redo = 1'b0 \&\& s2_valid_q/

formal-bad: $(BUILD)/rev2/rtl.done $(FORMAL_SRC)/bank_order.sv $(FORMAL_SRC)/bank_order.sby
	@for case in $(FORMAL_BAD); do \
	  IFS=: read -r name revision file assertions <<< "$$case"; \
	  assertion=$$(echo $$assertions | tr + "|"); \
	  if [ $$revision = rev2 ]; then source=$(REV2_RTL); folder=rtl; else source=$(ROOT)/rtl; folder=rtl_base; fi; \
	  dir=$(FORMAL_OUT)/bad_$$name; \
	  rm -rf $$dir && mkdir -p $$dir/$$folder; \
	  cp $(addprefix $$source/,$(FORMAL_RTL_FILES)) $$dir/$$folder/; \
	  cp $(FORMAL_SRC)/bank_order.sv $(FORMAL_SRC)/bank_order.sby $$dir/; \
	  case $$name in \
	    hold_flush*) sed -i -e '$(FORMAL_SED_hold_flush)' $$dir/$$folder/$$file ;; \
	    pass_redo) sed -i -e "$(FORMAL_SED_pass_redo)" $$dir/$$folder/$$file ;; \
	  esac; \
	  if cmp -s $$source/$$file $$dir/$$folder/$$file; then echo "bad_$$name: the broken copy equals the RTL"; exit 1; fi; \
	  (cd $$dir && timeout $(FORMAL_LIMIT) sby -f bank_order.sby prove_$$revision > prove.log 2>&1); \
	  if grep -qE "Assert failed in bank_order: ($$assertion)\$$" $$dir/prove.log && grep -q 'DONE (FAIL' $$dir/prove.log; then \
	    echo "bad_$$name: rejected, $$(grep -oE 'Assert failed in bank_order: [a-z_]+' $$dir/prove.log | head -n 1 | sed 's/.*: //') fails ($$(grep -o 'step [0-9]*' $$dir/prove.log | tail -n 1))"; \
	  else \
	    echo "bad_$$name: FAIL, the broken copy was not rejected on $$assertion ($$dir/prove.log)"; exit 1; \
	  fi; \
	done

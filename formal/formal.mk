# Proofs on the RTL with SymbiYosys: the BANK's order and flush properties on revision 2
FORMAL_SRC := $(ROOT)/formal
FORMAL_OUT := $(BUILD)/formal
FORMAL_LIMIT := 600
FORMAL_RTL_FILES := vhm_pkg.sv vhm_bank_probe.sv vhm_bank_sequencer.sv

.PHONY: formal formal-bad

# $(1): folder, $(2): folder of the RTL files; copies the proof and the RTL that it reads
define formal_setup
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(addprefix $(2)/,$(FORMAL_RTL_FILES)) $(1)/rtl/
	cp $(FORMAL_SRC)/bank_order.sv $(FORMAL_SRC)/bank_order.sby $(1)/
endef

# Both tasks must end in PASS within the limit: every assertion proved (abc pdr, so a proof
# that ends undecided fails) and every cover statement reached. The counts of proved outputs
# and reached covers must equal the counts of labelled assertions and covers in the wrapper.
formal: $(BUILD)/rev2/rtl.done $(FORMAL_SRC)/bank_order.sv $(FORMAL_SRC)/bank_order.sby
	$(call formal_setup,$(FORMAL_OUT)/bank_order,$(REV2_RTL))
	@cd $(FORMAL_OUT)/bank_order; \
	asserts=$$(grep -cE '^ +[a-z_]+: assert \(' bank_order.sv); \
	covers=$$(grep -cE '^ +[a-z_]+: cover \(' bank_order.sv); \
	for task in prove cover; do \
	  start=$$(date +%s); \
	  timeout $(FORMAL_LIMIT) sby -f bank_order.sby $$task > $$task.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then echo "bank_order $$task: FAIL, over $(FORMAL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $$task.log; then \
	    grep -E 'failed|Unreached|ERROR|Error' $$task.log | head -n 5; \
	    echo "bank_order $$task: FAIL, see $(FORMAL_OUT)/bank_order/$$task.log"; exit 1; fi; \
	  if [ $$task = prove ]; then \
	    found=$$(grep -c 'engine_0: Proved output' $$task.log); want=$$asserts; what="assertions proved"; \
	  else \
	    found=$$(grep -c 'Reached cover statement' $$task.log); want=$$covers; what="covers reached"; \
	  fi; \
	  if [ "$$found" -ne "$$want" ] || [ "$$want" -eq 0 ]; then \
	    echo "bank_order $$task: FAIL, $$found of $$want $$what"; exit 1; fi; \
	  echo "bank_order $$task: pass, $$found $$what in $$seconds s"; \
	done

# Broken copies of the revision 2 RTL that the proof must reject: a sequencer that releases the
# pipeline while a flush runs, and a probe pipeline that lets a younger marker pass a re-probing
# update. Each must fail on one of the assertions named (joined by +) and not on the entry model's
# own, since the engine reports only the first that it finds.
FORMAL_BAD := hold_flush:vhm_bank_sequencer.sv:flush_alloc+flush_held+flush_window \
  pass_redo:vhm_bank_probe.sv:order_marker+order_update+order_alloc+flush_alloc+flush_held+flush_window
FORMAL_SED_hold_flush := s/assign hold = flush_active_q || /assign hold = /
FORMAL_SED_pass_redo := s/assign pass_redo = s2_valid_q/assign pass_redo = 1'b0 \&\& s2_valid_q/

formal-bad: $(BUILD)/rev2/rtl.done $(FORMAL_SRC)/bank_order.sv $(FORMAL_SRC)/bank_order.sby
	@for case in $(FORMAL_BAD); do \
	  name=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; assertion=$$(echo $${rest#*:} | tr + "|"); \
	  dir=$(FORMAL_OUT)/bad_$$name; \
	  rm -rf $$dir && mkdir -p $$dir/rtl; \
	  cp $(addprefix $(REV2_RTL)/,$(FORMAL_RTL_FILES)) $$dir/rtl/; \
	  cp $(FORMAL_SRC)/bank_order.sv $(FORMAL_SRC)/bank_order.sby $$dir/; \
	  case $$name in \
	    hold_flush) sed -i -e '$(FORMAL_SED_hold_flush)' $$dir/rtl/$$file ;; \
	    pass_redo) sed -i -e "$(FORMAL_SED_pass_redo)" $$dir/rtl/$$file ;; \
	  esac; \
	  if cmp -s $(REV2_RTL)/$$file $$dir/rtl/$$file; then echo "bad_$$name: the broken copy equals the RTL"; exit 1; fi; \
	  (cd $$dir && timeout $(FORMAL_LIMIT) sby -f bank_order.sby prove > prove.log 2>&1); \
	  if grep -qE "Assert failed in bank_order: ($$assertion)\$$" $$dir/prove.log && grep -q 'DONE (FAIL' $$dir/prove.log; then \
	    echo "bad_$$name: rejected, $$(grep -oE 'Assert failed in bank_order: [a-z_]+' $$dir/prove.log | head -n 1 | sed 's/.*: //') fails ($$(grep -o 'step [0-9]*' $$dir/prove.log | tail -n 1))"; \
	  else \
	    echo "bad_$$name: FAIL, the broken copy was not rejected on $$assertion ($$dir/prove.log)"; exit 1; \
	  fi; \
	done

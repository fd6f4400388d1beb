# Proofs on the RTL with SymbiYosys: the BANK's order and flush properties, its LRU engine, eviction
# buffer and marker counters, and the bundle crossing with two free clocks, on both revisions
FORMAL_SRC := $(ROOT)/formal
FORMAL_OUT := $(BUILD)/formal
FORMAL_LIMIT := 600
FORMAL_PROOFS := bank_order bank_lru bank_seq bank_evict bank_markers cdc_bundle
FORMAL_RTL_bank_order := vhm_pkg.sv vhm_bank_probe.sv vhm_bank_sequencer.sv
FORMAL_RTL_bank_lru := vhm_pkg.sv vhm_bank_lru.sv vhm_sram_1p_64x28.sv models/fakeram7_64x28.sv
FORMAL_RTL_bank_seq := vhm_pkg.sv vhm_bank_sequencer.sv vhm_bank_lru.sv vhm_sram_1p_64x28.sv models/fakeram7_64x28.sv
FORMAL_RTL_bank_evict := vhm_pkg.sv vhm_bank_evict.sv vhm_clock_gate.sv
FORMAL_RTL_bank_markers := vhm_pkg.sv vhm_bank_markers.sv
FORMAL_RTL_cdc_bundle := vhm_sync.sv vhm_cdc_bundle.sv
FORMAL_TASKS := prove_rev2 cover_rev2 prove_base cover_base
FORMAL_INPUTS := $(foreach proof,$(FORMAL_PROOFS),$(FORMAL_SRC)/$(proof).sv $(FORMAL_SRC)/$(proof).sby) $(FORMAL_SRC)/formal_reset.sv

.PHONY: formal formal-bad

# Every task must end in PASS within the limit: every assertion proved (abc pdr, so a proof that
# ends undecided fails) and every cover statement reached. The counts of proved outputs and
# reached covers must equal the assertions and covers in the task's elaborated model.
define FORMAL_RUN
rm -rf $(FORMAL_OUT)/$(1) && mkdir -p $(FORMAL_OUT)/$(1)/rtl $(FORMAL_OUT)/$(1)/rtl_base
cp $(addprefix $(REV2_RTL)/,$(FORMAL_RTL_$(1))) $(FORMAL_OUT)/$(1)/rtl/
cp $(addprefix $(ROOT)/rtl/,$(FORMAL_RTL_$(1))) $(FORMAL_OUT)/$(1)/rtl_base/
cp $(FORMAL_SRC)/$(1).sv $(FORMAL_SRC)/$(1).sby $(FORMAL_SRC)/formal_reset.sv $(FORMAL_OUT)/$(1)/
@cd $(FORMAL_OUT)/$(1); \
for task in $(FORMAL_TASKS); do \
  start=$$(date +%s); \
  timeout $(FORMAL_LIMIT) sby -f $(1).sby $$task > $$task.log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$status -eq 124 ]; then echo "$(1) $$task: FAIL, over $(FORMAL_LIMIT) s"; exit 1; fi; \
  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $$task.log; then \
    grep -E 'failed|Unreached|ERROR|Error' $$task.log | head -n 5; \
    echo "$(1) $$task: FAIL, see $(FORMAL_OUT)/$(1)/$$task.log"; exit 1; fi; \
  model=$(1)_$$task/model/design.il; \
  if [ $${task%%_*} = prove ]; then \
    found=$$(grep -c 'engine_0: Proved output' $$task.log); want=$$(grep -c 'FLAVOR "assert"' $$model); what="assertions proved"; \
  else \
    found=$$(grep -c 'Reached cover statement' $$task.log); want=$$(grep -c 'FLAVOR "cover"' $$model); what="covers reached"; \
  fi; \
  if [ "$$found" -ne "$$want" ] || [ "$$want" -eq 0 ]; then \
    echo "$(1) $$task: FAIL, $$found of $$want $$what"; exit 1; fi; \
  echo "$(1) $$task: pass, $$found $$what in $$seconds s"; \
done
endef

formal: $(BUILD)/rev2/rtl.done $(FORMAL_INPUTS)
	$(call FORMAL_RUN,bank_order)
	$(call FORMAL_RUN,bank_lru)
	$(call FORMAL_RUN,bank_seq)
	$(call FORMAL_RUN,bank_evict)
	$(call FORMAL_RUN,bank_markers)
	$(call FORMAL_RUN,cdc_bundle)

# One proof while it is written: make formal-one PROOF=NAME (with FORMAL_RTL_NAME set)
.PHONY: formal-one
formal-one: $(BUILD)/rev2/rtl.done $(FORMAL_SRC)/$(PROOF).sv $(FORMAL_SRC)/$(PROOF).sby $(FORMAL_SRC)/formal_reset.sv
	$(call FORMAL_RUN,$(PROOF))

# Broken copies of the RTL that the proofs must reject, each as proof, revision, file and the
# assertions named (joined by +). Each must fail on one of those and not on an entry model's own,
# since the engine reports only the first failure that it finds.
#   hold_flush, hold_flush_base: a sequencer that releases the pipeline while a flush runs
#   pass_redo: a probe pipeline that lets a younger marker pass a re-probing update
#   lru_claim_write: an LRU engine whose claim no longer cancels the macro write in its cycle
#   lru_claim_commit: a claimed move that is not committed, so it reports ready and no pending move
#   lru_done_first: a move's last write that clears the lowest pending bit instead of its own
#   lru_claimed_stall: a claimed move that reads its own word again forever
#   seq_claim_ready: a sequencer that allocates from the free list without waiting for lru_ready
#   seq_flush_empty: a flush that evicts without checking that the list is not empty
#   seq_flush_kind: a flush eviction that claims neither an unlink nor a link
#   evict_credit_both: an eviction buffer that counts a credit up but not the beat sent with it
#   evict_beat_order: a packet that sends the low word's upper half as beat 1
#   evict_low_gate: a low word register that also loads on the high load
#   evict_free_early: evict_free high again once the high words are loaded
#   markers_sweep_count: an age sweep that compares the advance count without the advance at hand
#   markers_flush_frame: a completed flush that also advances the frame
#   markers_flush_lane: a completed flush that leaves lane 2's flush count alone
#   bundle_capture_req: a source that reloads the hold register while req is high
#   bundle_take_req: a destination that loads while the synchronized req is low
#   bundle_take_ack: a destination that loads again while its ack is high
FORMAL_BAD := hold_flush:bank_order:rev2:vhm_bank_sequencer.sv:flush_alloc+flush_held+flush_window \
  hold_flush_base:bank_order:base:vhm_bank_sequencer.sv:flush_alloc+flush_held \
  pass_redo:bank_order:rev2:vhm_bank_probe.sv:order_marker+order_update+order_alloc+flush_alloc+flush_held+flush_window \
  lru_claim_write:bank_lru:base:vhm_bank_lru.sv:claim_no_write \
  lru_claim_commit:bank_lru:rev2:vhm_bank_lru.sv:ready_written+pending_empty_exact \
  lru_done_first:bank_lru:base:vhm_bank_lru.sv:pending_clear \
  lru_claimed_stall:bank_lru:rev2:vhm_bank_lru.sv:claimed_done \
  seq_claim_ready:bank_seq:base:vhm_bank_sequencer.sv:claim_ready \
  seq_flush_empty:bank_seq:rev2:vhm_bank_sequencer.sv:unlink_nonempty \
  seq_flush_kind:bank_seq:base:vhm_bank_sequencer.sv:claim_kind \
  evict_credit_both:bank_evict:rev2:vhm_bank_evict.sv:credit_count+beat_credit+credit_limit \
  evict_beat_order:bank_evict:base:vhm_bank_evict.sv:beat_data \
  evict_low_gate:bank_evict:rev2:vhm_bank_evict.sv:beat_data \
  evict_free_early:bank_evict:base:vhm_bank_evict.sv:free_exact \
  markers_sweep_count:bank_markers:base:vhm_bank_markers.sv:sweep_exact+sweep_example \
  markers_flush_frame:bank_markers:rev2:vhm_bank_markers.sv:frame_exact+frame_last_exact+sweep_exact \
  markers_flush_lane:bank_markers:rev2:vhm_bank_markers.sv:flush_last_exact \
  bundle_capture_req:cdc_bundle:rev2:vhm_cdc_bundle.sv:hold_still+load_stable \
  bundle_capture_req_base:cdc_bundle:base:vhm_cdc_bundle.sv:hold_still+load_stable \
  bundle_take_req:cdc_bundle:rev2:vhm_cdc_bundle.sv:load_rule+load_stable \
  bundle_take_req_base:cdc_bundle:base:vhm_cdc_bundle.sv:load_rule+load_stable \
  bundle_take_ack:cdc_bundle:rev2:vhm_cdc_bundle.sv:load_rule \
  bundle_take_ack_base:cdc_bundle:base:vhm_cdc_bundle.sv:load_rule
FORMAL_SED_hold_flush := s/assign hold = flush_active_q || /assign hold = /
FORMAL_SED_pass_redo := s/assign pass_redo = s2_valid_q/assign pass_redo = 1'b0 \&\& s2_valid_q/
FORMAL_SED_lru_claim_write := /^      ram_we     = 1.b0;$$/d
FORMAL_SED_lru_claim_commit := s/committed_q <= claim \&\& move;/committed_q <= 1'b0;/
FORMAL_SED_lru_done_first := s/pending_q\[move_q\] <= 1.b0;/pending_q[pending_first] <= 1'b0;/
FORMAL_SED_lru_claimed_stall := s/        state_next = LRU_MOVE_READ_PREV;/        state_next = committed_q ? LRU_MOVE_READ_X : LRU_MOVE_READ_PREV;/
FORMAL_SED_seq_claim_ready := s/? lru_ready : victim_ready/? 1'b1 : victim_ready/
FORMAL_SED_seq_flush_empty := s/if (lru_count != '0) begin/if (1'b1) begin/
FORMAL_SED_seq_flush_kind := s/start_reason = REASON_FLUSH;/start_reason = REASON_FLUSH; start_victim = 1'b0;/
FORMAL_SED_evict_credit_both := s/if (credit \&\& !send) begin/if (credit) begin/
FORMAL_SED_evict_beat_order := s/beat_data = low_q\[127:0\];/beat_data = low_q[255:128];/
FORMAL_SED_evict_low_gate := s/\.enable  (low_load),/.enable  (low_load || high_load),/
FORMAL_SED_evict_free_early := s/assign free        = !busy_q;/assign free        = !busy_q || full_q;/
FORMAL_SED_markers_sweep_count := s/age_count_q + 8'd1 >= age_frames/age_count_q >= age_frames/
FORMAL_SED_markers_flush_frame := s/assign frame_advance = marker_valid \&\& frame_last;/assign frame_advance = marker_valid \&\& (frame_last || flush_last);/
FORMAL_SED_markers_flush_lane := s/flush_count_q\[l\] <= flush_count_q\[l\] - 4'd1;/flush_count_q[l] <= flush_count_q[l] - 4'(l != 2);/
FORMAL_SED_bundle_capture_req := s/assign capture = src_rst_n \&\& !req_q \&\& !ack_sync;/assign capture = src_rst_n \&\& !1'b0 \&\& !ack_sync;/
FORMAL_SED_bundle_take_req := s/assign take = dst_rst_n \&\& req_sync \&\& !ack_q;/assign take = dst_rst_n \&\& 1'b1 \&\& !ack_q;/
FORMAL_SED_bundle_take_ack := s/assign take = dst_rst_n \&\& req_sync \&\& !ack_q;/assign take = dst_rst_n \&\& req_sync \&\& !1'b0;/

formal-bad: $(BUILD)/rev2/rtl.done $(FORMAL_INPUTS)
	@for case in $(FORMAL_BAD); do \
	  IFS=: read -r name proof revision file assertions <<< "$$case"; \
	  assertion=$$(echo $$assertions | tr + "|"); \
	  if [ $$revision = rev2 ]; then source=$(REV2_RTL); folder=rtl; else source=$(ROOT)/rtl; folder=rtl_base; fi; \
	  case $$proof in \
	    bank_order) files="$(FORMAL_RTL_bank_order)" ;; \
	    bank_lru) files="$(FORMAL_RTL_bank_lru)" ;; \
	    bank_seq) files="$(FORMAL_RTL_bank_seq)" ;; \
	    bank_evict) files="$(FORMAL_RTL_bank_evict)" ;; \
	    bank_markers) files="$(FORMAL_RTL_bank_markers)" ;; \
	    cdc_bundle) files="$(FORMAL_RTL_cdc_bundle)" ;; \
	  esac; \
	  dir=$(FORMAL_OUT)/bad_$$name; \
	  rm -rf $$dir && mkdir -p $$dir/$$folder; \
	  for rtl in $$files; do cp $$source/$$rtl $$dir/$$folder/; done; \
	  cp $(FORMAL_SRC)/$$proof.sv $(FORMAL_SRC)/$$proof.sby $(FORMAL_SRC)/formal_reset.sv $$dir/; \
	  case $$name in \
	    hold_flush*) sed -i -e '$(FORMAL_SED_hold_flush)' $$dir/$$folder/$$file ;; \
	    pass_redo) sed -i -e "$(FORMAL_SED_pass_redo)" $$dir/$$folder/$$file ;; \
	    lru_claim_write) sed -i -e '$(FORMAL_SED_lru_claim_write)' $$dir/$$folder/$$file ;; \
	    lru_claim_commit) sed -i -e "$(FORMAL_SED_lru_claim_commit)" $$dir/$$folder/$$file ;; \
	    lru_done_first) sed -i -e "$(FORMAL_SED_lru_done_first)" $$dir/$$folder/$$file ;; \
	    lru_claimed_stall) sed -i -e '$(FORMAL_SED_lru_claimed_stall)' $$dir/$$folder/$$file ;; \
	    seq_claim_ready) sed -i -e "$(FORMAL_SED_seq_claim_ready)" $$dir/$$folder/$$file ;; \
	    seq_flush_empty) sed -i -e "$(FORMAL_SED_seq_flush_empty)" $$dir/$$folder/$$file ;; \
	    seq_flush_kind) sed -i -e "$(FORMAL_SED_seq_flush_kind)" $$dir/$$folder/$$file ;; \
	    evict_credit_both) sed -i -e '$(FORMAL_SED_evict_credit_both)' $$dir/$$folder/$$file ;; \
	    evict_beat_order) sed -i -e '$(FORMAL_SED_evict_beat_order)' $$dir/$$folder/$$file ;; \
	    evict_low_gate) sed -i -e '$(FORMAL_SED_evict_low_gate)' $$dir/$$folder/$$file ;; \
	    evict_free_early) sed -i -e '$(FORMAL_SED_evict_free_early)' $$dir/$$folder/$$file ;; \
	    markers_sweep_count) sed -i -e "$(FORMAL_SED_markers_sweep_count)" $$dir/$$folder/$$file ;; \
	    markers_flush_frame) sed -i -e '$(FORMAL_SED_markers_flush_frame)' $$dir/$$folder/$$file ;; \
	    markers_flush_lane) sed -i -e "$(FORMAL_SED_markers_flush_lane)" $$dir/$$folder/$$file ;; \
	    bundle_capture_req*) sed -i -e "$(FORMAL_SED_bundle_capture_req)" $$dir/$$folder/$$file ;; \
	    bundle_take_req*) sed -i -e "$(FORMAL_SED_bundle_take_req)" $$dir/$$folder/$$file ;; \
	    bundle_take_ack*) sed -i -e "$(FORMAL_SED_bundle_take_ack)" $$dir/$$folder/$$file ;; \
	    *) echo "bad_$$name: no edit for this case"; exit 1 ;; \
	  esac; \
	  if cmp -s $$source/$$file $$dir/$$folder/$$file; then echo "bad_$$name: the broken copy equals the RTL"; exit 1; fi; \
	  (cd $$dir && timeout $(FORMAL_LIMIT) sby -f $$proof.sby prove_$$revision > prove.log 2>&1); \
	  if grep -qE "Assert failed in [a-z_]+: ([a-z_]+\.)?($$assertion)\$$" $$dir/prove.log && grep -q 'DONE (FAIL' $$dir/prove.log; then \
	    echo "bad_$$name: rejected, $$(grep -oE 'Assert failed in [a-z_]+: [a-z_.]+' $$dir/prove.log | head -n 1 | sed 's/.*[:.] *//') fails ($$(grep -o 'step [0-9]*' $$dir/prove.log | tail -n 1))"; \
	  else \
	    echo "bad_$$name: FAIL, the broken copy was not rejected on $$assertion ($$dir/prove.log)"; exit 1; \
	  fi; \
	done

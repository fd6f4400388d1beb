# Murphi protocol models, run outside CI
MODEL_SRC := $(ROOT)/model/murphi
MODEL_OUT := $(BUILD)/model
MODEL_THREADS := 2
MODEL_LIMIT := 300
RUMUR := rumur --threads $(MODEL_THREADS) --max-errors 1
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-bad

# The messages model ends every run in a state of its own, so a state with nothing to fire
# is a deadlock. The pipeline model always has a clock edge to fire, and finds deadlock with
# its own stall counter.
$(MODEL_OUT)/messages.c: $(MODEL_SRC)/messages.m
	@mkdir -p $(MODEL_OUT)
	$(RUMUR) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/pipeline.c: $(MODEL_SRC)/pipeline.m
	@mkdir -p $(MODEL_OUT)
	$(RUMUR) --deadlock-detection off --output $@ $<

MODEL_BAD := bad_forward bad_move bad_order bad_flush
MODEL_BINS := $(addprefix $(MODEL_OUT)/,messages pipeline $(MODEL_BAD))

$(MODEL_BINS): %: %.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run that finds an error, crashes or passes the time limit fails.
model: $(MODEL_OUT)/messages $(MODEL_OUT)/pipeline
	@for name in messages pipeline; do \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then echo "$$name: FAIL, over $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$$name.log; then \
	    grep -A2 'error trace for' $(MODEL_OUT)/$$name.log; \
	    echo "$$name: FAIL, see $(MODEL_OUT)/$$name.log"; exit 1; fi; \
	  echo "$$name: pass, $$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_OUT)/$$name.log | tail -n 1) in $$seconds s"; \
	done

# Broken copies that the models must reject: no forwarding, a move that an allocation can cut
# after its first write, an entry that may pass a re-probing update of its key, and a BANK that
# reports its flush done while its last packet is still in the eviction buffer.

$(MODEL_OUT)/bad_forward.m: $(MODEL_SRC)/pipeline.m
	@mkdir -p $(MODEL_OUT)
	sed -e 's/forward5 := st.s4.valid & st.s4.block = block;/forward5 := false;/' \
	    -e 's/forward6 := st.s5.valid & st.s5.block = block;/forward6 := false;/' $< > $@
	! cmp -s $< $@

$(MODEL_OUT)/bad_move.m: $(MODEL_SRC)/pipeline.m
	@mkdir -p $(MODEL_OUT)
	sed -e 's/^    | (!st.committed$$/    | (true/' $< > $@
	! cmp -s $< $@

$(MODEL_OUT)/bad_order.m: $(MODEL_SRC)/pipeline.m
	@mkdir -p $(MODEL_OUT)
	sed -e 's/passer_younger := passer_younger & st.s2.item.key = st.s3.item.key;/passer_younger := false;/' $< > $@
	! cmp -s $< $@

$(MODEL_OUT)/bad_flush.m: $(MODEL_SRC)/messages.m
	@mkdir -p $(MODEL_OUT)
	sed -e 's/^    bank\[b\].flushing & !bank\[b\].resident & !bank\[b\].evict.valid$$/    bank[b].flushing \& !bank[b].resident/' $< > $@
	! cmp -s $< $@

$(MODEL_OUT)/bad_flush.c: $(MODEL_OUT)/bad_flush.m
	$(RUMUR) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/bad_%.c: $(MODEL_OUT)/bad_%.m
	$(RUMUR) --deadlock-detection off --output $@ $<

model-bad: $(addprefix $(MODEL_OUT)/,$(MODEL_BAD))
	@for name in $(MODEL_BAD); do \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -q 'error trace for' $(MODEL_OUT)/$$name.log; then \
	    echo "$$name: FAIL, the broken model was not rejected"; exit 1; fi; \
	  echo "$$name: rejected, $$(grep -A2 'error trace for' $(MODEL_OUT)/$$name.log | tail -n 1 | sed 's/^\s*//')"; \
	done

# Top-level testbench: Verilator build and every run, one log a run in build/bench
BENCH_DIR := $(BUILD)/bench
BENCH_RTL := rtl/vhm_pkg.sv $(filter-out rtl/vhm_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/models/*.sv))
BENCH_TB := tb/vhm_tb_model.sv tb/vhm_tb.sv
BENCH_BIN := $(BENCH_DIR)/obj/Vvhm_tb
BENCH_PERIOD_NS := 1.25

# The kit ships no simulation model of its low-VT clock gate, so the local build writes a
# behavioural one (sign-off brings its own kit models)
BENCH_ICG := $(BENCH_DIR)/icg_model.sv

# One entry a run, as the sign-off configuration lists them
BENCH_RUNS := \
	"+test=workload" \
	"+test=resets +seed=1" \
	"+test=resets +seed=2" \
	"+test=crossings" \
	"+test=pool" \
	"+test=idle" \
	"+test=age" \
	"+test=flush" \
	"+test=stall" \
	"+test=lanes" \
	"+test=ring"

.PHONY: bench bench-build bench-run bench-listed bench-random bench-clean

bench: bench-run

bench-build: $(BENCH_BIN)

$(BENCH_ICG): tb/bench.mk
	mkdir -p $(BENCH_DIR)
	printf '%s\n' \
		'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' \
		'  logic enable_latch;' \
		'  always_latch if (!CLK) enable_latch = ENA | SE;' \
		'  assign GCLK = CLK & enable_latch;' \
		'endmodule' > $@

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_ICG) tb/bench.mk
	verilator --binary --timing --top-module vhm_tb -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps -j 3 --build-jobs 3 -Mdir $(BENCH_DIR)/obj \
		$(BENCH_ICG) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS and nothing failed on the way. The bench ends by
# stopping its clocks, and +verilator+quiet drops the statistics that Verilator prints after it.
BENCH_QUIET := +verilator+quiet

bench-run: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_DIR)/$$name.log; \
		start=$$(date +%s.%N); \
		timeout 60 $(BENCH_BIN) $$run $(BENCH_QUIET) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] \
			&& ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
			printf 'PASS  %-24s %6.1f s\n' "$$name" "$$seconds"; \
		else \
			printf 'FAIL  %-24s %6.1f s  (%s)\n' "$$name" "$$seconds" "$$log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# Listed misses: runs that fail against a target and stand in signoff/pending under the run's
# name. Each must still fail on its own check, neither pass nor crash, and keep its row.
BENCH_LISTED := "+test=sparse"
BENCH_PENDING ?= signoff/pending

# $(1) bench binary, $(2) log folder, $(3) runs
define run_listed
	@failed=0; \
	for run in $(3); do \
		name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
		log=$(2)/$$name.log; \
		timeout 60 $(1) $$run $(BENCH_QUIET) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "PASSED $$name: remove its row from $(BENCH_PENDING)"; failed=1; \
		elif [ "$$(tail -n 1 $$log)" != "BENCH FAIL" ] || ! grep -q '^ERROR.*CHECK .* failed' $$log; then \
			echo "BROKEN $$name: no failed check before the end ($$log)"; failed=1; \
		elif ! grep -q "^$$name " $(BENCH_PENDING); then \
			echo "UNLISTED $$name: fails and has no row in $(BENCH_PENDING)"; failed=1; \
		else \
			echo "LISTED $$name: $$(grep -h '^ERROR.*CHECK .* failed' $$log | head -n 1 | sed 's/^ERROR cycle [0-9]*: //')"; \
		fi; \
	done; \
	exit $$failed
endef

bench-listed: $(BENCH_BIN)
	$(call run_listed,$(BENCH_BIN),$(BENCH_DIR),$(BENCH_LISTED))

# Random start states, as gate-level sign-off applies them: every flop, memory and bench variable
# starts random (three seeds) or all ones, and every run must still pass
BENCH_RANDOM_BIN := $(BENCH_DIR)/random/Vvhm_tb
BENCH_RANDOM_STARTS := "+verilator+seed+1 +verilator+rand+reset+2" "+verilator+seed+2 +verilator+rand+reset+2" \
	"+verilator+seed+3 +verilator+rand+reset+2" "+verilator+seed+4 +verilator+rand+reset+1"

$(BENCH_RANDOM_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_ICG) tb/bench.mk
	verilator --binary --timing --top-module vhm_tb -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique \
		--timescale 1ns/1ps -j 3 --build-jobs 3 -Mdir $(BENCH_DIR)/random \
		$(BENCH_ICG) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/random.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/random.log; exit 1; }

bench-random: $(BENCH_RANDOM_BIN)
	@failed=0; \
	for start in $(BENCH_RANDOM_STARTS); do \
		for run in $(BENCH_RUNS); do \
			name=$$(echo "$$run $$start" | sed 's/^+//; s/ +/,/g'); \
			log=$(BENCH_DIR)/$$name.log; \
			timeout 60 $(BENCH_RANDOM_BIN) $$start $$run $(BENCH_QUIET) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
			if [ $$? -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] \
				&& ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
				printf 'PASS  %s\n' "$$name"; \
			else \
				printf 'FAIL  %s  (%s)\n' "$$name" "$$log"; \
				failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed

bench-clean:
	rm -rf $(BENCH_DIR)/obj

# Revision 2: the same bench built against the ECO copy of the RTL (make rev2-rtl) with
# VHM_REVISION 2, so every run checks the rules of revision 2. The base runs run there too.
BENCH_REV2_DIR := $(BUILD)/bench-rev2
BENCH_REV2_SOURCE := $(BUILD)/rev2/rtl
BENCH_REV2_BIN := $(BENCH_REV2_DIR)/obj/Vvhm_tb
BENCH_REV2_RUNS := \
	"+test=rev2_window" \
	"+test=rev2_window_stamp" \
	"+test=rev2_age_schedule" \
	"+test=rev2_lru_alias" \
	"+test=rev2_frame_wait" \
	"+test=rev2_range" \
	"+test=rev2_range_update" \
	"+test=rev2_ring"

# Listed misses of revision 2, kept like those of the base runs
BENCH_REV2_LISTED := "+test=rev2_window_flush"

# The revision 2 runs that must fail against the revision 1 RTL (the age schedule holds on both)
BENCH_REV2_BAD_DIR := $(BUILD)/bench-rev2-bad
BENCH_REV2_BAD_BIN := $(BENCH_REV2_BAD_DIR)/obj/Vvhm_tb
BENCH_REV2_BAD_RUNS := $(filter-out "+test=rev2_age_schedule",$(BENCH_REV2_RUNS)) $(BENCH_REV2_LISTED)

.PHONY: bench-rev2 bench-rev2-build bench-rev2-bad bench-rev2-listed

bench-rev2-build: $(BENCH_REV2_BIN)

$(BENCH_REV2_BIN): $(BUILD)/rev2/rtl.done $(BENCH_TB) $(BENCH_ICG) tb/bench.mk
	mkdir -p $(BENCH_REV2_DIR)
	verilator --binary --timing --top-module vhm_tb -Wno-fatal -Wno-lint -Wno-style -DVHM_REVISION=2 \
		--timescale 1ns/1ps -j 3 --build-jobs 3 -Mdir $(BENCH_REV2_DIR)/obj $(BENCH_ICG) \
		$(BENCH_REV2_SOURCE)/vhm_pkg.sv \
		$$(ls $(BENCH_REV2_SOURCE)/*.sv | grep -v '/vhm_pkg\.sv$$' | LC_ALL=C sort) \
		$$(ls $(BENCH_REV2_SOURCE)/models/*.sv | LC_ALL=C sort) \
		$(BENCH_TB) > $(BENCH_REV2_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_REV2_DIR)/build.log; exit 1; }

bench-rev2: $(BENCH_REV2_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS) $(BENCH_REV2_RUNS); do \
		name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_REV2_DIR)/$$name.log; \
		start=$$(date +%s.%N); \
		timeout 60 $(BENCH_REV2_BIN) $$run $(BENCH_QUIET) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] \
			&& grep -q '^vhm_tb: revision 2$$' $$log \
			&& ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
			printf 'PASS  %-24s %6.1f s\n' "$$name" "$$seconds"; \
		else \
			printf 'FAIL  %-24s %6.1f s  (%s)\n' "$$name" "$$seconds" "$$log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# The bench's revision 2 checks on a bad input, the revision 1 RTL: each run must end in BENCH FAIL
# after a failed check, and never crash or time out
$(BENCH_REV2_BAD_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_ICG) tb/bench.mk
	mkdir -p $(BENCH_REV2_BAD_DIR)
	verilator --binary --timing --top-module vhm_tb -Wno-fatal -Wno-lint -Wno-style -DVHM_REVISION=2 \
		--timescale 1ns/1ps -j 3 --build-jobs 3 -Mdir $(BENCH_REV2_BAD_DIR)/obj \
		$(BENCH_ICG) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_REV2_BAD_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_REV2_BAD_DIR)/build.log; exit 1; }

bench-rev2-bad: $(BENCH_REV2_BAD_BIN)
	@failed=0; \
	for run in $(BENCH_REV2_BAD_RUNS); do \
		name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_REV2_BAD_DIR)/$$name.log; \
		timeout 60 $(BENCH_REV2_BAD_BIN) $$run $(BENCH_QUIET) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && grep -q '^ERROR' $$log; then \
			echo "REJECTED $$name: $$(grep -h '^ERROR' $$log | head -n 1 | sed 's/^ERROR cycle [0-9]*: //' | cut -c1-100)"; \
		else \
			echo "NOT REJECTED $$name ($$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

bench-rev2-listed: $(BENCH_REV2_BIN)
	$(call run_listed,$(BENCH_REV2_BIN),$(BENCH_REV2_DIR),$(BENCH_REV2_LISTED))

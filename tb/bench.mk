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

bench-listed: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_LISTED); do \
		name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_DIR)/$$name.log; \
		timeout 60 $(BENCH_BIN) $$run $(BENCH_QUIET) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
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

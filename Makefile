# Grasse-VHM build
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all help ci docs signoff
all: help

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include checks/checks.mk
include eco/eco.mk
include formal/formal.mk
include handoff/handoff.mk

help:
	@echo "ci                 the checks of every landing"
	@echo "model, model-bad   the Murphi models, and their broken copies that must fail"
	@echo "bench-run          the sign-off runs of the testbench on the RTL"
	@echo "bench-listed       the listed misses of the testbench"
	@echo "bench-random       the sign-off runs from random, all-ones and zero start states"
	@echo "formal, formal-bad the BANK's order, flush, LRU engine, sequencer, eviction buffer and marker proofs and the bundle crossing proof on both revisions, and broken copies that must fail"
	@echo "place-LEVEL        synthesis to detailed placement (LEVEL: bank, ray, top)"
	@echo "gds-LEVEL          the clock tree, routing, fill and GDS (the top with its ECO)"
	@echo "views-LEVEL        the hand-off views: LEF, Liberty and SPEF at each corner, netlist, SDC"
	@echo "eco-top            the top's ECO on its routed database"
	@echo "handoff            every level's base revision for chip integration (handoff-eco: revision 2)"
	@echo "gds-picture-top    the top's layout picture from its GDS"
	@echo "signoff            every level to GDS, its sign-off run, the own scripts, revision 2 of every level"
	@echo "gds-LEVEL-eco      revision 2 of a block by ECO on its routed database (signoff-LEVEL-eco)"
	@echo "gds-top-eco        revision 2 of the top on the blocks' revision 2 views (signoff-top-eco)"
	@echo "signoff-own        the project's own sign-off scripts (signoff-own-eco: on revision 2)"
	@echo "checks-bad         the own scripts on their bad inputs"

ci:
	scripts/ci.sh

# Every level to GDS and its whole sign-off run: the two blocks side by side (4 threads each);
# then the base top (8 threads) beside the blocks' revision 2 by ECO, which start from the blocks'
# final databases (4 threads each), and the top's revision 2 (8 threads) as soon as the base top's
# final database and the blocks' revision 2 views are written, beside the base top's sign-off run;
# then the own scripts on the base revision beside the top's revision 2 sign-off run, and the own
# scripts on revision 2. Each part runs even when an earlier one fails, and the target fails if
# any did.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory -j2 -k signoff-bank signoff-ray || failed="$$failed signoff-bank/signoff-ray"; \
	$(MAKE) --no-print-directory -j4 -k signoff-top signoff-bank-eco signoff-ray-eco gds-top-eco views-top-eco \
	  || failed="$$failed signoff-top/signoff-bank-eco/signoff-ray-eco/gds-top-eco/views-top-eco"; \
	$(MAKE) --no-print-directory -j2 -k signoff-own signoff-top-eco || failed="$$failed signoff-own/signoff-top-eco"; \
	$(MAKE) --no-print-directory signoff-own-eco || failed="$$failed signoff-own-eco"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

docs:
	python3 scripts/check_docs.py doc

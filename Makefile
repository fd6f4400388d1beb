# Grasse-VHM build
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all help ci docs
all: help

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include checks/checks.mk

help:
	@echo "ci                 the checks of every landing"
	@echo "model, model-bad   the Murphi models, and their broken copies that must fail"
	@echo "bench-run          the sign-off runs of the testbench on the RTL"
	@echo "bench-listed       the listed misses of the testbench"
	@echo "bench-random       the sign-off runs from random, all-ones and zero start states"
	@echo "place-LEVEL        synthesis to detailed placement (LEVEL: bank, ray, top)"
	@echo "signoff-own        the project's own sign-off scripts"
	@echo "checks-bad         the own scripts on their bad inputs"

ci:
	scripts/ci.sh

docs:
	python3 scripts/check_docs.py doc

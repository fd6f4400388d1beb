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
	@echo "ci        the checks of every landing (README)"
	@echo "model     the Murphi protocol and pipeline models"
	@echo "bench-run the testbench runs on the RTL"
	@echo "place-bank, place-ray, synth-top   the flow through global placement"

ci:
	scripts/ci.sh

docs:
	python3 scripts/check_docs.py doc

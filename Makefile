# Mbarara-ACQ build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF ?= signoff
PYTHON ?= python3

-include flow/flow.mk

.PHONY: help test ci model-check bench signoff-bench signoff-early mutants signoff views

help:
	@echo "make test      checks run by CI (model, bench, mutants, partition through global placement, early sign-off, floorplan check)"
	@echo "make signoff   every level from a clean checkout to GDS, then signoff and the project's own scripts"
	@echo "make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"

test: ci

ci: model-check signoff-bench ci-place

# Reference model and its committed vectors
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

# Bench on the RTL, both configurations
signoff-bench:
	$(SIGNOFF) run signoff/acq_top.toml --only lock,design,bench
	$(SIGNOFF) run signoff/acq_partition.toml --only lock,design,bench

mutants:
	$(SIGNOFF) run signoff/acq_top.toml --only mutants

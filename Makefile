# Mbarara-ACQ build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF ?= signoff
PYTHON ?= python3

-include flow/flow.mk

.PHONY: help test ci model-check signoff-bench signoff-early signoff views

help:
	@echo "make test      checks run by CI (model, bench, coverage, mutants, partition through global placement, early sign-off, floorplan check)"
	@echo "make place     both levels through placement"
	@echo "make signoff   not available yet: the flow ends at placement"

test: ci

ci: model-check signoff-bench signoff-early

# Reference model and its committed vectors
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

# Bench on the RTL, both levels
signoff-bench:
	$(SIGNOFF) run signoff/acq_top.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/acq_partition.toml --only lock,design,bench

# Early sign-off: constraints of the partition placed by ci-place, and of the top's netlist
signoff-early: ci-place top-netlist
	$(SIGNOFF) run signoff/acq_partition.toml --early $(CI_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/acq_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# The flow ends at placement so far, so there is no layout to sign off or hand over yet
signoff views:
	@echo "make $@: clock tree, routing and GDS are not scripted yet; the flow ends at placement" >&2
	@exit 1

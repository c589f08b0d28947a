# Mbarara-ACQ build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF ?= signoff
PYTHON ?= python3

-include flow/flow.mk

.PHONY: help test ci model-check signoff-bench signoff-early

help:
	@echo "make test      checks run by CI (model, bench, coverage, mutants, partition through global placement, early sign-off, floorplan check)"
	@echo "make place     both levels through placement"
	@echo "make signoff   both levels to GDS, sign-off of both and the project's own checks (hours)"
	@echo "make views     hand-off views of both levels"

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

# Full sign-off of both levels
# Each step of signoff-levels, own-checks and own-checks-bad runs even when one before it fails,
# and signoff runs all three targets. A failed step leaves its name in its target's failure list,
# and the target fails at the end. signoff-levels runs no step when a layout fails to build.
SIGNOFF_DIR := $(BUILD_DIR)/signoff
OWN_DIR := $(BUILD_DIR)/own
STEP = mkdir -p $(OWN_DIR); failures=$(OWN_DIR)/$@.failures; rm -f $$failures; \
  step() { name=$$1; shift; echo "== $$name"; "$$@" > $(OWN_DIR)/$$name.log 2>&1; status=$$?; \
    tail -25 $(OWN_DIR)/$$name.log; [ $$status -eq 0 ] || { echo $$name >> $$failures; return 1; }; }
FINISH = if [ -s $$failures ]; then echo "make $@: failed steps:"; cat $$failures; exit 1; fi
PARTITION_FINAL := $(PARTITION_RESULTS)/6_final
relative = $(patsubst $(CURDIR)/%,%,$(1))
TOP_FINAL := $(TOP_RESULTS)/6_final
CORNER_SLOW := slow_1p08V_125C
CORNER_FAST := fast_1p32V_m40C

.PHONY: signoff signoff-levels own-checks partition-sources top-sources views
signoff:
	mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/signoff.failures $(OWN_DIR)/signoff-levels.failures $(OWN_DIR)/own-checks.failures \
	  $(OWN_DIR)/own-checks-bad.failures
	$(MAKE) --no-print-directory signoff-levels || echo signoff-levels >> $(OWN_DIR)/signoff.failures
	$(MAKE) --no-print-directory own-checks || echo own-checks >> $(OWN_DIR)/signoff.failures
	$(MAKE) --no-print-directory own-checks-bad || echo own-checks-bad >> $(OWN_DIR)/signoff.failures
	@if [ -s $(OWN_DIR)/signoff.failures ]; then \
	  echo "make signoff: failed targets and steps:"; \
	  for target in $$(cat $(OWN_DIR)/signoff.failures); do \
	    echo "$$target"; [ ! -s $(OWN_DIR)/$$target.failures ] || sed 's/^/  /' $(OWN_DIR)/$$target.failures; \
	  done; \
	  exit 1; \
	fi
	@echo "make signoff: every step passed"

# Supply landing points of the partition, from the top's floorplan
# The committed table must match the one that the top's floorplan gives.
partition-sources: top-floorplan
	ACQ_TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb ACQ_SOURCES=$(BUILD_DIR)/acq_partition.sources.toml \
	  $(OPENROAD) scripts/partition_sources.tcl
	diff -u signoff/acq_partition.sources.toml $(BUILD_DIR)/acq_partition.sources.toml

# Supply taps of the top, from its floorplan
top-sources: top-floorplan
	ACQ_TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb ACQ_SOURCES=$(BUILD_DIR)/acq_top.sources.toml \
	  $(OPENROAD) scripts/top_sources.tcl
	diff -u signoff/acq_top.sources.toml $(BUILD_DIR)/acq_top.sources.toml

# A sign-off run can end without error and still not sign its level off, so only a line
# starting with SIGNOFF PASS counts as a pass.
signoff-levels: partition-abstract partition-sources top-sources top-final
	@$(STEP); \
	signed() { step "$$@" || return; grep -q '^SIGNOFF PASS' $(OWN_DIR)/$$1.log && return; \
	  echo "$$1: no SIGNOFF PASS line"; echo $$1 >> $$failures; }; \
	signed signoff_acq_partition $(SIGNOFF) run signoff/acq_partition.toml -D results=$(call relative,$(PARTITION_RESULTS)); \
	signed signoff_acq_top $(SIGNOFF) run signoff/acq_top.toml -D results=$(call relative,$(TOP_RESULTS)) \
	  -D views=$(call relative,$(PARTITION_VIEWS)); \
	$(FINISH)

# The project's own checks on both final layouts
# Utilization is a target of the partition only. At the top the partitions count as macros.
# Flat timing reads sign-off's netlists, which keep the antenna diodes that its SPEF names.
own-checks:
	@$(STEP); \
	for level in acq_partition acq_top; do \
	  results=$(WORK_ROOT)/$$level/orfs/results/ihp-sg13g2/$$level/base; \
	  step em_$$level openroad -python -no_init -no_splash -exit scripts/check_em.py \
	    $$results/6_final.odb $(SIGNOFF_DIR)/$$level/ir $(OWN_DIR)/em_$$level.txt; \
	  step clock_width_$$level env ACQ_ODB=$$results/6_final.odb $(OPENROAD) scripts/check_clock_width.tcl; \
	done; \
	step utilization_acq_partition env ACQ_STAGE=final ACQ_ODB=$(PARTITION_FINAL).odb $(OPENROAD) scripts/check_utilization.tcl; \
	for mode in func shift; do for corner in $(CORNER_SLOW) $(CORNER_FAST); do \
	  step flat_timing_$${mode}_$$corner env ACQ_MODE=$$mode ACQ_CORNER=$$corner \
	    ACQ_TOP_NETLIST=$(SIGNOFF_DIR)/acq_top/layout/final.v ACQ_PARTITION_NETLIST=$(SIGNOFF_DIR)/acq_partition/layout/final.v \
	    ACQ_TOP_SPEF=$(SIGNOFF_DIR)/acq_top/parasitics/$$corner.spef \
	    ACQ_PARTITION_SPEF=$(SIGNOFF_DIR)/acq_partition/parasitics/$$corner.spef \
	    ACQ_PARTITION_VIEW=$(PARTITION_VIEWS)/acq_partition_$$corner.lib sta -no_splash -exit scripts/flat_timing.tcl; \
	done; done; \
	step scan_shift_acq_partition scripts/scan_shift.sh $(OWN_DIR)/scan_partition $(PARTITION_VIEWS)/acq_partition.v; \
	step scan_shift_acq_top scripts/scan_shift.sh $(OWN_DIR)/scan_top $(PARTITION_VIEWS)/acq_partition.v $(TOP_FINAL).v; \
	step reset_sim_acq_partition scripts/reset_sim.sh $(OWN_DIR)/reset_partition $(PARTITION_VIEWS)/acq_partition.v; \
	step reset_sim_acq_top scripts/reset_sim.sh $(OWN_DIR)/reset_top $(PARTITION_VIEWS)/acq_partition.v $(TOP_FINAL).v; \
	step sram_power $(PYTHON) scripts/check_sram_power.py $(SIGNOFF_DIR)/acq_partition --config signoff/acq_partition.toml; \
	$(FINISH)

# Each own check on a bad input, where it must fail
# A rejection counts only when the log holds the check's own message for that input, because a
# crash or a missing file fails too. A bad input whose generator fails is not checked.
BAD = mkdir -p $(OWN_DIR)/bad; failures=$(OWN_DIR)/$@.failures; rm -f $$failures; \
  gen() { name=$$1; shift; "$$@" > $(OWN_DIR)/bad/gen_$$name.log 2>&1 && return; \
    echo "== bad input: $$name not made, not checked"; tail -5 $(OWN_DIR)/bad/gen_$$name.log; echo gen_$$name >> $$failures; return 1; }; \
  bad() { name=$$1; pattern=$$2; shift 2; log=$(OWN_DIR)/bad/$$name.log; echo "== bad input: $$name"; \
    if "$$@" > $$log 2>&1; then echo "$$name passed a bad input"; echo bad_$$name >> $$failures; \
    elif grep -qE "$$pattern" $$log; then grep -m 3 -E "$$pattern" $$log; \
    else tail -10 $$log; echo "$$name failed without the expected message"; echo bad_$$name >> $$failures; fi; }
.PHONY: own-checks-bad
own-checks-bad:
	@$(BAD); \
	bad em_over_limit '^FAIL: (VDD|VSS) [A-Za-z0-9]+ at .* of the limit' \
	  openroad -python -no_init -no_splash -exit scripts/check_em.py \
	  $(PARTITION_FINAL).odb tests/cases/em_over_limit $(OWN_DIR)/bad/em_over_limit.txt; \
	gen em_layer_without_limit tests/cases/em_lef_without_metal1_limit.sh $(OWN_DIR)/bad/no_metal1_limit.lef && \
	bad em_layer_without_limit '^FAIL: Metal1 carries supply current but has no DCCURRENTDENSITY' \
	  openroad -python -no_init -no_splash -exit scripts/check_em.py \
	  $(PARTITION_FINAL).odb $(SIGNOFF_DIR)/acq_partition/ir $(OWN_DIR)/bad/em_no_limit.txt --lef $(OWN_DIR)/bad/no_metal1_limit.lef; \
	bad sram_power_low '^FAIL: [0-9]+ of [0-9]+ SRAMs more than [0-9]+% below their counted accesses' \
	  $(PYTHON) scripts/check_sram_power.py tests/cases/sram_power_low; \
	bad utilization_limit '^FAIL: utilization [0-9.]+% is over 40\.00%' \
	  env ACQ_STAGE=final ACQ_LIMIT_PCT=40 ACQ_ODB=$(PARTITION_FINAL).odb $(OPENROAD) scripts/check_utilization.tcl; \
	bad flat_timing_without_spef '^FAIL: ACQ_TOP_SPEF: no file' env ACQ_MODE=func ACQ_CORNER=$(CORNER_SLOW) \
	  ACQ_TOP_NETLIST=$(SIGNOFF_DIR)/acq_top/layout/final.v ACQ_PARTITION_NETLIST=$(SIGNOFF_DIR)/acq_partition/layout/final.v \
	  ACQ_TOP_SPEF=$(OWN_DIR)/bad/missing.spef ACQ_PARTITION_SPEF=$(SIGNOFF_DIR)/acq_partition/parasitics/$(CORNER_SLOW).spef \
	  sta -no_splash -exit scripts/flat_timing.tcl; \
	gen scan_chain_cut tests/cases/scan_chain_cut.sh $(PARTITION_VIEWS)/acq_partition.v $(OWN_DIR)/bad/partition_cut.v && \
	bad scan_chain_cut '^chain 3: .*BROKEN' scripts/scan_shift.sh $(OWN_DIR)/bad/scan_cut $(OWN_DIR)/bad/partition_cut.v; \
	gen scan_flop_skipped tests/cases/scan_flop_skipped.sh $(PARTITION_VIEWS)/acq_partition.v $(OWN_DIR)/bad/partition_skipped.v && \
	bad scan_flop_skipped '^not on a chain: ' scripts/scan_shift.sh $(OWN_DIR)/bad/scan_skipped $(OWN_DIR)/bad/partition_skipped.v; \
	bad scan_without_test_mode '^SCAN FAIL: [0-9]+ chains, [1-9][0-9]* failing' \
	  scripts/scan_shift.sh $(OWN_DIR)/bad/scan_functional $(PARTITION_VIEWS)/acq_partition.v +test_mode=0; \
	gen flop_without_reset tests/cases/flop_without_reset.sh $(PARTITION_VIEWS)/acq_partition.v $(OWN_DIR)/bad/partition_unreset.v \
	  'g_adc[0].u_assembler.lock_lost_flag$$_DFF' && \
	bad flop_without_reset '^RESET FAIL: [1-9][0-9]* unknown' \
	  scripts/reset_sim.sh $(OWN_DIR)/bad/reset_unreset $(OWN_DIR)/bad/partition_unreset.v; \
	$(FINISH)

# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
views: partition-abstract top-final
	mkdir -p $(BUILD_DIR)/views
	cp $(PARTITION_VIEWS)/acq_partition.gds $(PARTITION_VIEWS)/acq_partition.lef $(PARTITION_VIEWS)/acq_partition.v \
	  $(PARTITION_VIEWS)/acq_partition_*.lib $(BUILD_DIR)/views/
	cp $(PARTITION_RESULTS)/6_final.spef $(BUILD_DIR)/views/acq_partition.spef
	cp $(PARTITION_RESULTS)/6_final.sdc $(BUILD_DIR)/views/acq_partition.sdc
	cp $(TOP_FINAL).gds $(BUILD_DIR)/views/acq_top.gds
	cp $(TOP_FINAL).v $(BUILD_DIR)/views/acq_top.v
	cp $(TOP_FINAL).spef $(BUILD_DIR)/views/acq_top.spef
	cp $(TOP_FINAL).sdc $(BUILD_DIR)/views/acq_top.sdc

# Mbarara-ACQ build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF ?= signoff
PYTHON ?= python3

-include flow/flow.mk

.PHONY: help test ci model-check tracker-bench tracker-bench-bad partition-access-bench partition-access-bench-bad \
  mutant-proofs mutant-proofs-bad signoff-bench signoff-early

help:
	@echo "make test      checks run by CI (model, bench, coverage, mutants, partition through global placement, early sign-off, floorplan check)"
	@echo "make place     both levels through placement"
	@echo "make signoff   both levels to GDS, sign-off of both and the project's own checks (hours)"
	@echo "make views     hand-off views of both levels"

test: ci

ci: model-check signoff-bench bench-lanes12 signoff-early clock-offset-check mutant-proofs partition-access-bench tracker-bench

# Reference model and its committed vectors
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

# Unit bench of the phase tracker, with the ADC clock taken past its stated range both ways
# The bench counts as run only when its last verdict line says TRACKER PASS, or TRACKER OPEN with
# the key of every miss standing in signoff/pending.
UNIT_BENCH_DIR ?= $(BUILD_DIR)/unit_benches
TRACKER_BENCH = mkdir -p $(UNIT_BENCH_DIR); rm -f $(UNIT_BENCH_DIR)/$$name.vvp $(UNIT_BENCH_DIR)/$$name.log; \
  iverilog -g2012 -o $(UNIT_BENCH_DIR)/$$name.vvp -s lane_phase_tracker_tb $$tracker tb/tracker/lane_phase_tracker_tb.sv && \
  vvp -n $(UNIT_BENCH_DIR)/$$name.vvp > $(UNIT_BENCH_DIR)/$$name.log 2>&1; \
  grep -E '^(\[cycle|segment|FIGURE|SUMMARY)' $(UNIT_BENCH_DIR)/$$name.log | tail -40
tracker-bench:
	@name=tracker; tracker=rtl/lane_phase_tracker.v; $(TRACKER_BENCH); \
	log=$(UNIT_BENCH_DIR)/tracker.log; \
	if grep -q '^TRACKER PASS' $$log; then exit 0; fi; \
	grep -q '^TRACKER OPEN' $$log || { echo "tracker-bench: no TRACKER PASS or TRACKER OPEN line"; exit 1; }; \
	for key in $$(sed -n 's/^\[cycle [0-9]*\] MISS \([a-z0-9-]*\):.*/\1/p' $$log | sort -u); do \
	  grep -q "^$$key " signoff/pending || { echo "tracker-bench: miss $$key is not in signoff/pending"; exit 1; }; \
	  echo "tracker-bench: miss $$key stands in signoff/pending"; \
	done

# The same bench on a tracker whose first pick ignores a backward wrap, where it must report
# lost bits
tracker-bench-bad:
	@mkdir -p $(UNIT_BENCH_DIR); name=tracker_retreat_dropped; tracker=$(UNIT_BENCH_DIR)/$$name.v; \
	tests/cases/tracker_retreat_dropped.sh rtl/lane_phase_tracker.v $$tracker; $(TRACKER_BENCH); \
	if grep -q '^TRACKER PASS' $(UNIT_BENCH_DIR)/$$name.log; then echo "tracker-bench-bad: the bench passed a bad tracker"; exit 1; fi; \
	grep -qE 'ERROR bit [0-9] of the cycle was taken from lane bit [0-9]+ where bit [0-9]+ is due \(bits lost\)' $(UNIT_BENCH_DIR)/$$name.log \
	  || { echo "tracker-bench-bad: failed without the expected message"; exit 1; }; \
	echo "tracker-bench-bad: rejected as expected"

# Register and test access timing at the partition's ports, with the kit's SRAM model and our
# latch model of its clock gate. The bad cases are mutants of the engine and of the partition.
PARTITION_ACCESS_RTL := $(addprefix rtl/,acq_check_enable.v acq_clock_gate.v acq_reset_sync.v acq_sync.v sram_256x48.v \
  lane_phase_tracker.v lane_gearbox.v lane_frame_aligner.v adc_word_assembler.v buffer_port.v write_index_min.v \
  pulser_stage.v partition_regs.v)
PARTITION_ACCESS_MODELS := tb/models/sg13g2_slgcp_1.v \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
PARTITION_ACCESS_BENCH = mkdir -p $(UNIT_BENCH_DIR); rm -f $(UNIT_BENCH_DIR)/$$name.vvp $(UNIT_BENCH_DIR)/$$name.log; \
  iverilog -g2012 -DFUNCTIONAL -Irtl -o $(UNIT_BENCH_DIR)/$$name.vvp -s partition_access_tb $(PARTITION_ACCESS_MODELS) \
  $(PARTITION_ACCESS_RTL) $$partition $$engine tb/partition/partition_access_tb.sv && \
  vvp -n $(UNIT_BENCH_DIR)/$$name.vvp > $(UNIT_BENCH_DIR)/$$name.log 2>&1; grep -E '^(ERROR|SUMMARY)' $(UNIT_BENCH_DIR)/$$name.log | tail -12
partition-access-bench:
	@name=partition_access; partition=rtl/acq_partition.v; engine=rtl/mbist_engine.v; $(PARTITION_ACCESS_BENCH); \
	grep -q '^PARTITION ACCESS PASS' $(UNIT_BENCH_DIR)/$$name.log || { echo "partition-access-bench: no PARTITION ACCESS PASS line"; exit 1; }

# Each mutant must fail with its own message: a test access started one cycle late, the BIST
# memory enables raised again for one cycle after each run, and the read command register
# left out of the reset
partition-access-bench-bad:
	@mkdir -p $(UNIT_BENCH_DIR); failed=""; \
	for mutant in mbist_access_late mbist_release_enable partition_read_strobe_unreset; do \
	  name=partition_access_$$mutant; partition=rtl/acq_partition.v; engine=rtl/mbist_engine.v; \
	  case $$mutant in \
	    mbist_access_late) engine=$(UNIT_BENCH_DIR)/$$mutant.v; \
	      expected='^ERROR test access (read|write) of SRAM [0-9] address [0-9]+ still busy 8 cycles' ;; \
	    mbist_release_enable) engine=$(UNIT_BENCH_DIR)/$$mutant.v; \
	      expected='^ERROR MBIST_CTRL [0-9a-f]+ after a run without INJECT that started as a run with INJECT ended' ;; \
	    partition_read_strobe_unreset) partition=$(UNIT_BENCH_DIR)/$$mutant.v; \
	      expected='^ERROR [0-9]+ read results from a command in the last cycle of a reset, none expected' ;; \
	  esac; \
	  $(PYTHON) formal/mutants/mutate.py --keep-name $$mutant $(UNIT_BENCH_DIR)/$$mutant.v || { failed="$$failed $$mutant"; continue; }; \
	  $(PARTITION_ACCESS_BENCH); \
	  if grep -q '^PARTITION ACCESS PASS' $(UNIT_BENCH_DIR)/$$name.log; then \
	    echo "partition-access-bench-bad: $$mutant passed"; failed="$$failed $$mutant"; \
	  elif ! grep -qE "$$expected" $(UNIT_BENCH_DIR)/$$name.log; then \
	    echo "partition-access-bench-bad: $$mutant failed without the expected message"; failed="$$failed $$mutant"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "partition-access-bench-bad: not rejected as expected:$$failed"; exit 1; }; \
	echo "partition-access-bench-bad: every mutant rejected as expected"

# Proofs that surviving mutants which no port shows leave the outputs that the partition
# reads unchanged, and the same proofs on visible mutants, where they must fail
MUTANT_PROOF_DIR ?= $(BUILD_DIR)/mutant_proofs
MUTANTS_PROVEN := gearbox_slip_select gearbox_slip_pending gearbox_word_enable mbist_access_start mbist_march_end \
  sram_bist_changed
MUTANTS_VISIBLE := gearbox_word_early sram_quiet_short mbist_wait_longer
mutant-proofs:
	@failed=""; for name in $(MUTANTS_PROVEN); do \
	  formal/mutants/prove.sh $$name $(MUTANT_PROOF_DIR) || failed="$$failed $$name"; done; \
	[ -z "$$failed" ] || { echo "mutant-proofs: failed:$$failed"; exit 1; }

mutant-proofs-bad:
	@failed=""; for name in $(MUTANTS_VISIBLE); do \
	  if formal/mutants/prove.sh $$name $(MUTANT_PROOF_DIR); then failed="$$failed $$name"; \
	  elif ! grep -q "Assert failed in" $(MUTANT_PROOF_DIR)/$$name.log; then echo "$$name failed without a failed assertion"; \
	    failed="$$failed $$name"; fi; done; \
	[ -z "$$failed" ] || { echo "mutant-proofs-bad: not rejected:$$failed"; exit 1; }; \
	echo "mutant-proofs-bad: every visible mutant rejected"

# Bench on the RTL, both levels
signoff-bench:
	$(SIGNOFF) run signoff/acq_top.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/acq_partition.toml --only lock,design,bench

# The top's bench at 12 lanes a partition, on a copy of the RTL with the header changed (flow.mk)
# Verilator builds it with the sign-off bench's options, on the kit's SRAM model and our clock
# gate model, and each run of LANES12_RUNS (plusargs, commas between runs) must end with
# BENCH PASS and no error. The C++ is compiled at -O0, where sign-off uses -O1, because the
# 12-lane model took ten minutes to compile at -O1 and about one at -O0, and a run still
# takes only seconds.
LANES12_WORK := $(BUILD_DIR)/lanes12
LANES12_RTL := $(LANES12_WORK)/rtl
LANES12_BENCH := $(LANES12_WORK)/bench
LANES12_RUNS ?= +test=clip_stretches,+test=late_lock,+test=late_enable+late_enable_skew+late_enable_read+late_enable_race
LANES12_FILES = $(patsubst rtl/%,$(LANES12_RTL)/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/acq_top.json"))["files"]))'))
$(LANES12_BENCH)/obj/bench: $(LANES12_RTL)/acq_config.vh tb/acq_tb.sv designs/acq_top.json
	@rm -rf $(LANES12_BENCH); mkdir -p $(LANES12_BENCH); \
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --output-groups 3 \
	  --output-split-cfuncs 1000 --prefix Vbench --top-module acq_tb -o bench --Mdir $(LANES12_BENCH)/obj \
	  -Itb -I$(LANES12_RTL) $(PARTITION_ACCESS_MODELS) $(LANES12_FILES) tb/acq_tb.sv > $(LANES12_BENCH)/build.log 2>&1 && \
	$(MAKE) -s -C $(LANES12_BENCH)/obj -f Vbench.mk -j 3 OPT_FAST=-O0 OPT_GLOBAL=-O0 >> $(LANES12_BENCH)/build.log 2>&1 \
	  || { tail -20 $(LANES12_BENCH)/build.log; echo "bench-lanes12: the bench did not build"; exit 1; }

.PHONY: bench-lanes12
bench-lanes12: $(LANES12_BENCH)/obj/bench
	@failed=""; runs='$(LANES12_RUNS)'; IFS=,; for run in $$runs; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); log=$(LANES12_BENCH)/run.$$name.log; \
	  (IFS=' '; timeout 300 $< $$run +period_ns=7.27) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "bench-lanes12: $$name fails (exit $$status, $${verdict:-no verdict line}): $$(grep -m1 ERROR $$log)"; \
	    failed="$$failed $$name"; \
	  else echo "bench-lanes12: $$name passes, $$(grep -m1 '^SUMMARY' $$log | sed 's/.* cycles=\([0-9]*\).*/\1 cycles/')"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "bench-lanes12: failed:$$failed"; exit 1; }

# Early sign-off: constraints of the partition placed by ci-place, and of the top's netlist
signoff-early: ci-place top-netlist
	$(SIGNOFF) run signoff/acq_partition.toml --early $(CI_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/acq_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# Offset between axi_clk and core_clk in every top SDC
# The figure comes from the integration notes, section Clocks, and the clocks' own uncertainties
# from the specification, section Clocks and modes.
AXI_OFFSET_NS = $(shell sed -n 's/.*must reach its pin within \([0-9.]*\) ns before or after.*/\1/p' doc/integration.rst)
CLOCK_OFFSET = env ACQ_OFFSET_NS=$(AXI_OFFSET_NS) ACQ_SETUP_NS=0.22 ACQ_HOLD_NS=0.05 \
  CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  ACQ_TOP_NETLIST=$(TOP_RESULTS)/1_2_yosys.v sta -no_splash -exit scripts/check_clock_offset.tcl
.PHONY: clock-offset-check clock-offset-check-bad
clock-offset-check: top-netlist
	@[ -n "$(AXI_OFFSET_NS)" ] || { echo "clock-offset-check: no offset figure in doc/integration.rst"; exit 1; }
	@for mode in func shift flow; do \
	  ACQ_SDC=constraints/acq_top.$$mode.sdc $(CLOCK_OFFSET) > $(BUILD_DIR)/clock_offset_$$mode.log 2>&1; \
	  grep -v '^Warning' $(BUILD_DIR)/clock_offset_$$mode.log; \
	  grep -q '^CLOCK OFFSET PASS' $(BUILD_DIR)/clock_offset_$$mode.log || exit 1; \
	done

# The same check on a functional SDC without the offset, where it must fail
clock-offset-check-bad: top-netlist
	tests/cases/sdc_without_offset.sh constraints/acq_top.func.sdc $(BUILD_DIR)/sdc_without_offset.sdc
	@if ACQ_SDC=$(BUILD_DIR)/sdc_without_offset.sdc $(CLOCK_OFFSET) > $(BUILD_DIR)/clock_offset_bad.log 2>&1; then \
	  echo "clock-offset-check-bad: the SDC without the offset passed"; exit 1; fi
	@grep -E '^FAIL: (core|axi)_clk to (axi|core)_clk, (max|min): uncertainty' $(BUILD_DIR)/clock_offset_bad.log \
	  || { tail -5 $(BUILD_DIR)/clock_offset_bad.log; echo "clock-offset-check-bad: failed without the expected message"; exit 1; }

# Full sign-off of both levels
# Each step of signoff-levels, antenna-decks, own-checks and own-checks-bad runs even when one
# before it fails, and signoff runs all four targets: the layouts first, then the sign-off runs
# and the antenna decks side by side, each with its own log, then the own checks. A failed step
# leaves its name in its target's failure list, and the target fails at the end. Nothing runs
# when a layout fails to build.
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
CORNER_TYP := typ_1p20V_25C

.PHONY: signoff signoff-levels own-checks partition-sources top-sources views
signoff:
	mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/signoff.failures $(OWN_DIR)/signoff-levels.failures $(OWN_DIR)/own-checks.failures \
	  $(OWN_DIR)/own-checks-bad.failures $(OWN_DIR)/antenna-decks.failures
	$(MAKE) --no-print-directory partition-abstract top-closure
	$(MAKE) --no-print-directory signoff-levels > $(OWN_DIR)/signoff-levels.log 2>&1 || \
	  echo signoff-levels >> $(OWN_DIR)/signoff.failures & \
	$(MAKE) --no-print-directory antenna-decks > $(OWN_DIR)/antenna-decks.log 2>&1 || \
	  echo antenna-decks >> $(OWN_DIR)/signoff.failures & \
	wait; cat $(OWN_DIR)/signoff-levels.log $(OWN_DIR)/antenna-decks.log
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
# starting with SIGNOFF PASS counts as a pass. Both levels' runs write their figures to
# runs/signoff.csv (--record), which the release runs then compare with, since a layout built
# again from a changed flow does not repeat an earlier build's figures.
signoff-levels: partition-abstract partition-sources top-sources top-closure
	@$(STEP); \
	signed() { step "$$@" || return; grep -q '^SIGNOFF PASS' $(OWN_DIR)/$$1.log && return; \
	  echo "$$1: no SIGNOFF PASS line"; echo $$1 >> $$failures; }; \
	signed signoff_acq_partition $(SIGNOFF) run signoff/acq_partition.toml --record -D results=$(call relative,$(PARTITION_RESULTS)); \
	signed signoff_acq_top $(SIGNOFF) run signoff/acq_top.toml --record -D results=$(call relative,$(TOP_RESULTS)) \
	  -D views=$(call relative,$(PARTITION_VIEWS)); \
	$(FINISH)

# Release runs of both levels, side by side, on the layouts that make signoff judged
# (signoff run --release): the release bars, with nothing open, and each level's figures against
# those that make signoff wrote to runs/signoff.csv. Each run keeps its own folder, so that the
# sign-off runs' folders, which the own checks read, stay as they are.
.PHONY: release
release:
	@$(STEP); \
	released() { step "$$@" || return; grep -q '^SIGNOFF PASS' $(OWN_DIR)/$$1.log && return; \
	  echo "$$1: no SIGNOFF PASS line"; echo $$1 >> $$failures; }; \
	released release_acq_partition $(SIGNOFF) run signoff/acq_partition.toml --release -j $(NUM_CORES) \
	  --out $(OWN_DIR)/release/acq_partition -D results=$(call relative,$(PARTITION_RESULTS)) & \
	released release_acq_top $(SIGNOFF) run signoff/acq_top.toml --release -j $(NUM_CORES) \
	  --out $(OWN_DIR)/release/acq_top -D results=$(call relative,$(TOP_RESULTS)) \
	  -D views=$(call relative,$(PARTITION_VIEWS)) & \
	wait; \
	$(FINISH)

# The top's DRC with the kit's extra rules, on the final layout after both levels' sign-off
# The sign-off run leaves them out at the top, so this run is made once for the layout that is
# handed off (TopMetal2 spacing, TM2.bR). It reads the partition's run under build/signoff.
.PHONY: signoff-extra-rules
signoff-extra-rules:
	mkdir -p $(OWN_DIR)
	$(SIGNOFF) run signoff/acq_top.extra_rules.toml --only drc -j $(NUM_CORES) --out $(OWN_DIR)/extra_rules/acq_top \
	  -D results=$(call relative,$(TOP_RESULTS)) -D views=$(call relative,$(PARTITION_VIEWS)) \
	  | tee $(OWN_DIR)/extra_rules.log
	grep -q '^SIGNOFF PARTIAL acq_top (not signed off): 1 passed;' $(OWN_DIR)/extra_rules.log

# The kit's antenna deck on both levels' GDS, as the kit gives it and in its strict form
# (scripts/antenna_decks.sh), part of make signoff. Sign-off's antenna check reads the database,
# where the top sees a partition as an abstract without antenna areas, and the kit's deck counts
# a driver or diode that only a higher metal joins. The strict form judges each gate by the metal
# joined to it below the layer where a diode joins it, with the metal and gates inside the
# hardened blocks; a ratio up to 220 against the limit of 200 may stand there. The four runs go
# side by side, each on ANTENNA_DECK_THREADS threads.
ANTENNA_DECK_THREADS ?= 3
.PHONY: antenna-decks
antenna-decks:
	@$(STEP); \
	for mode in kit strict; do \
	  step antenna_$${mode}_acq_partition scripts/antenna_decks.sh $$mode $(PARTITION_FINAL).gds acq_partition \
	    $(OWN_DIR)/antenna_decks/acq_partition $(ANTENNA_DECK_THREADS) > $(OWN_DIR)/antenna_$${mode}_acq_partition.step 2>&1 & \
	  step antenna_$${mode}_acq_top scripts/antenna_decks.sh $$mode $(TOP_FINAL).gds acq_top \
	    $(OWN_DIR)/antenna_decks/acq_top $(ANTENNA_DECK_THREADS) > $(OWN_DIR)/antenna_$${mode}_acq_top.step 2>&1 & \
	done; \
	wait; \
	for level in acq_partition acq_top; do for mode in kit strict; do cat $(OWN_DIR)/antenna_$${mode}_$$level.step; done; done; \
	$(FINISH)

# Antenna diodes at the hardened blocks' pins of level $(1)'s database $(2)
# (scripts/check_block_diodes.tcl), with the level's BLOCK_DIODE_MIN_SPAN (0 where its
# configuration sets none) and BLOCK_CLOCK_PINS; extra arguments follow as environment
block_diode_check = env ACQ_ODB=$(2) \
  ACQ_MIN_SPAN="$$(sed -n 's/^export BLOCK_DIODE_MIN_SPAN = //p' flow/$(1)/config.mk | grep . || echo 0)" \
  ACQ_CLOCK_PINS="$$(sed -n 's/^export BLOCK_CLOCK_PINS = //p' flow/$(1)/config.mk | grep .)" $(3) \
  $(OPENROAD) scripts/check_block_diodes.tcl

# The project's own checks on both final layouts
# Utilization is a target of the partition only. At the top the partitions count as macros.
# Flat timing reads sign-off's netlists, which keep the antenna diodes that its SPEF names.
own-checks:
	@$(STEP); \
	for level in acq_partition acq_top; do \
	  results=$(WORK_ROOT)/$$level/orfs/results/ihp-sg13g2/$$level/base; \
	  step em_$$level openroad -python -no_init -no_splash -exit scripts/check_em.py \
	    $$results/6_final.odb $(SIGNOFF_DIR)/$$level/ir $(OWN_DIR)/em_$$level.txt; \
	  step rail_em_$$level openroad -python -no_init -no_splash -exit scripts/check_rail_em.py \
	    $$results/6_final.odb $(SIGNOFF_DIR)/$$level $(OWN_DIR)/rail_em_$$level.txt; \
	  step clock_width_$$level env ACQ_ODB=$$results/6_final.odb $(OPENROAD) scripts/check_clock_width.tcl; \
	done; \
	step block_diodes_acq_partition $(call block_diode_check,acq_partition,$(PARTITION_FINAL).odb); \
	step block_diodes_acq_top $(call block_diode_check,acq_top,$(TOP_FINAL).odb); \
	step utilization_acq_partition env ACQ_STAGE=final ACQ_ODB=$(PARTITION_FINAL).odb $(OPENROAD) scripts/check_utilization.tcl; \
	for corner in $(CORNER_SLOW) $(CORNER_TYP) $(CORNER_FAST); do \
	  step clock_tree_acq_top_$$corner env ACQ_CORNER=$$corner ACQ_ODB=$(TOP_FINAL).odb \
	    ACQ_SPEF=$(SIGNOFF_DIR)/acq_top/parasitics/$$corner.spef PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    $(OPENROAD) scripts/check_clock_tree.tcl; \
	done; \
	for corner in $(CORNER_SLOW) $(CORNER_FAST); do \
	  sram_corner=$$(echo $$corner | sed 's/m40C/m55C/'); \
	  step clock_arrivals_$$corner env ACQ_CORNER=$$corner ACQ_ODB=$(SIGNOFF_DIR)/acq_top/layout/final.odb \
	    ACQ_SPEF=$(SIGNOFF_DIR)/acq_top/parasitics/$$corner.spef ACQ_SDC=$(CURDIR)/constraints/acq_top.func.sdc \
	    ACQ_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$corner.lib $(SRAM_LIB_DIR)/$(SRAM)_$$sram_corner.lib $(PARTITION_VIEWS)/acq_partition_$$corner.lib" \
	    $(OPENROAD) scripts/clock_arrivals.tcl; \
	done; \
	for mode in func shift; do for corner in $(FLAT_CORNERS); do \
	  step flat_timing_$${mode}_$$corner $(call flat_timing,$$mode,$$corner,$(SIGNOFF_DIR)/acq_top,$(SIGNOFF_DIR)/acq_partition); \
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
	gen rail_untied openroad -python -no_init -no_splash -exit tests/cases/rail_ties_removed.py \
	  $(PARTITION_FINAL).odb $(OWN_DIR)/bad/rail_untied.odb untied && \
	bad rail_untied '^FAIL: VSS Metal1 rail at y = [0-9,.]+ um, x = [0-9,.]+ to [0-9,.]+ um, has no tie' \
	  openroad -python -no_init -no_splash -exit scripts/check_rail_em.py \
	  $(OWN_DIR)/bad/rail_untied.odb $(SIGNOFF_DIR)/acq_partition $(OWN_DIR)/bad/rail_untied.txt; \
	gen rail_left_end openroad -python -no_init -no_splash -exit tests/cases/rail_ties_removed.py \
	  $(PARTITION_FINAL).odb $(OWN_DIR)/bad/rail_left_end.odb left-end && \
	bad rail_left_end '^FAIL: (VDD|VSS) Metal1 rail at y = [0-9,.]+ um, x = [0-9,.]+ to [0-9,.]+ um: [0-9.]+ mA over [0-9.]+ um is [0-9.]+% of the limit' \
	  openroad -python -no_init -no_splash -exit scripts/check_rail_em.py \
	  $(OWN_DIR)/bad/rail_left_end.odb $(SIGNOFF_DIR)/acq_partition $(OWN_DIR)/bad/rail_left_end.txt; \
	bad sram_power_low '^FAIL: [0-9]+ of [0-9]+ SRAMs more than [0-9]+% below their counted accesses' \
	  $(PYTHON) scripts/check_sram_power.py tests/cases/sram_power_low; \
	bad clock_tree_skew_target '^FAIL: core_clk: .*skew .* over the target of 0\.05 ns' \
	  env ACQ_SKEW_NS=0.05 ACQ_CORNER=$(CORNER_SLOW) ACQ_ODB=$(TOP_FINAL).odb \
	  ACQ_SPEF=$(SIGNOFF_DIR)/acq_top/parasitics/$(CORNER_SLOW).spef PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  $(OPENROAD) scripts/check_clock_tree.tcl; \
	bad utilization_limit '^FAIL: utilization [0-9.]+% is over 40\.00%' \
	  env ACQ_STAGE=final ACQ_LIMIT_PCT=40 ACQ_ODB=$(PARTITION_FINAL).odb $(OPENROAD) scripts/check_utilization.tcl; \
	bad flat_timing_without_spef '^FAIL: ACQ_TOP_SPEF: no file' env ACQ_MODE=func ACQ_CORNER=$(CORNER_SLOW) \
	  ACQ_TOP_NETLIST=$(SIGNOFF_DIR)/acq_top/layout/final.v ACQ_PARTITION_NETLIST=$(SIGNOFF_DIR)/acq_partition/layout/final.v \
	  ACQ_TOP_SPEF=$(OWN_DIR)/bad/missing.spef ACQ_PARTITION_SPEF=$(SIGNOFF_DIR)/acq_partition/parasitics/$(CORNER_SLOW).spef \
	  sta -no_splash -exit scripts/flat_timing.tcl; \
	bad clock_arrivals_without_spef '^CLOCK ARRIVALS FAIL: ACQ_SPEF: no file' env ACQ_CORNER=$(CORNER_SLOW) \
	  ACQ_ODB=$(SIGNOFF_DIR)/acq_top/layout/final.odb ACQ_SPEF=$(OWN_DIR)/bad/missing.spef \
	  ACQ_SDC=$(CURDIR)/constraints/acq_top.func.sdc ACQ_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(CORNER_SLOW).lib" \
	  $(OPENROAD) scripts/clock_arrivals.tcl; \
	bad block_diodes_before_routing '^BLOCK DIODES FAIL: [0-9]+ of [0-9]+ pins have no diode of their own' \
	  $(call block_diode_check,acq_partition,$(PARTITION_RESULTS)/3_place.odb); \
	bad antenna_pins_without_violation '^antenna_pins: no violating pin in ' \
	  $(PYTHON) scripts/antenna_pins.py $(SIGNOFF_DIR)/acq_partition/antenna $(OWN_DIR)/bad/antenna_pins.txt; \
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

# Hand-off tables of the power integrity and integration notes, written into doc/ and committed
# Every table names the runs that it comes from, so the run labels are given on the command line
# with the runs' folders, for example make power-integrity PARTITION_RUN=r26 TOP_RUN=r36
# SIGNOFF_PARTITION=... SIGNOFF_TOP=... PARTITION_ODB=... TOP_ODB=...
PARTITION_ODB ?= $(PARTITION_FINAL).odb
TOP_ODB ?= $(TOP_FINAL).odb
TOP_LEF ?= $(VIEWS_DIR)/acq_top.lef
PULSER_PINS_CSV ?= $(VIEWS_DIR)/acq_top_pulser_pins.csv
require_runs = $(foreach label,$(1),$(if $($(label)),,$(error $@: give $(label), the run that the tables name)))

.PHONY: power-integrity integration-tables handoff-tables-bad
power-integrity:
	$(call require_runs,PARTITION_RUN TOP_RUN)
	mkdir -p doc/images
	openroad -python -no_init -no_splash -exit scripts/power_integrity.py doc/power_integrity_tables.rst \
	  --level acq_partition $(PARTITION_RUN) $(SIGNOFF_PARTITION) $(PARTITION_ODB) \
	  --level acq_top $(TOP_RUN) $(SIGNOFF_TOP) $(TOP_ODB) --images doc/images

integration-tables:
	$(call require_runs,TOP_RUN)
	$(PYTHON) scripts/pulser_pins.py $(TOP_LEF) $(PULSER_PINS_CSV) --rst doc/integration_pulser_pins.rst --run $(TOP_RUN)
	openroad -python -no_init -no_splash -exit scripts/supply_taps.py $(TOP_ODB) signoff/acq_top.sources.toml \
	  doc/integration_taps.rst --run $(TOP_RUN)

# Each table's generator on a bad input, where it must stop without writing its table
handoff-tables-bad:
	@$(BAD); \
	bad power_integrity_missing_file '^FAIL: acq_partition: no file .*/report\.json' \
	  openroad -python -no_init -no_splash -exit scripts/power_integrity.py $(OWN_DIR)/bad/power_integrity.rst \
	  --level acq_partition bad $(OWN_DIR)/bad/no_signoff $(PARTITION_ODB) --level acq_top bad $(SIGNOFF_TOP) $(TOP_ODB); \
	gen ir_current_unparsed tests/cases/ir_current_unparsed.sh $(SIGNOFF_PARTITION) $(OWN_DIR)/bad/signoff_unparsed && \
	bad power_integrity_unparsed_line '^FAIL: .*/VDD\.current\.csv:3: unparsed line' \
	  openroad -python -no_init -no_splash -exit scripts/power_integrity.py $(OWN_DIR)/bad/power_integrity.rst \
	  --level acq_partition bad $(OWN_DIR)/bad/signoff_unparsed $(PARTITION_ODB) --level acq_top bad $(SIGNOFF_TOP) $(TOP_ODB); \
	gen em_layer_without_limit tests/cases/em_lef_without_metal1_limit.sh $(OWN_DIR)/bad/no_metal1_limit.lef && \
	bad power_integrity_layer_without_limit '^FAIL: acq_partition: Metal1 carries supply current but has no DCCURRENTDENSITY' \
	  openroad -python -no_init -no_splash -exit scripts/power_integrity.py $(OWN_DIR)/bad/power_integrity.rst \
	  --level acq_partition bad $(SIGNOFF_PARTITION) $(PARTITION_ODB) --level acq_top bad $(SIGNOFF_TOP) $(TOP_ODB) \
	  --lef $(OWN_DIR)/bad/no_metal1_limit.lef; \
	gen lef_without_pulser_pin tests/cases/lef_without_pulser_pin.sh $(TOP_LEF) $(OWN_DIR)/bad/no_pulser_pin.lef && \
	bad pulser_pins_missing_bit '^pulser_pins: .* 1 bus bits without a pin: pulser_out\[57\]$$' \
	  $(PYTHON) scripts/pulser_pins.py $(OWN_DIR)/bad/no_pulser_pin.lef $(OWN_DIR)/bad/pulser_pins.csv; \
	gen sources_tap_moved tests/cases/sources_tap_moved.sh signoff/acq_top.sources.toml $(OWN_DIR)/bad/sources_moved.toml && \
	bad supply_taps_source_moved '^FAIL: VDD source at \(1\.0, [0-9.]+\) lies in 0 tap pins' \
	  openroad -python -no_init -no_splash -exit scripts/supply_taps.py $(TOP_ODB) $(OWN_DIR)/bad/sources_moved.toml \
	  $(OWN_DIR)/bad/supply_taps.rst --run bad; \
	$(FINISH)

# Hand-off views of both levels
# views-only writes them from built layouts and their sign-off runs without running the flow, so
# WORK_ROOT, SIGNOFF_PARTITION, SIGNOFF_TOP and VIEWS_DIR can point it at earlier runs. A layout,
# or a partition view, is taken only when the level's sign-off report lists its hash among its
# inputs. The partition's LEF and Liberty are the ones that the top was built and signed off
# against (partition-abstract, on the flow's extraction). Netlists and SPEF come from the sign-off
# runs: the netlists keep the antenna diodes that the SPEF names, and the SPEF of the slow and fast
# corners is one extraction scaled to maximum and minimum RC. The top's Liberty is written one
# corner a session, on that corner's SPEF.
# Each mode's SDC is written by write_sdc with the port budgets placed at one register, then read
# back in a session without the sign-off helper, and both readings must give the same constraints
# and slack.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
SIGNOFF_PARTITION ?= $(SIGNOFF_DIR)/acq_partition
SIGNOFF_TOP ?= $(SIGNOFF_DIR)/acq_top
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PARTITION_VIEW_FILES := acq_partition.gds acq_partition.lef $(foreach corner,$(VIEW_CORNERS),acq_partition_$(corner).lib)
PARTITION_MACRO_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C,$(corner) $(SRAM_LIB_DIR)/$(SRAM)_$(corner).lib) \
  fast_1p32V_m40C $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
TOP_MACRO_LIBS := $(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS_DIR)/acq_partition_$(corner).lib)

signed_input = [ -s $(1) ] && grep -q "\"$$(sha256sum < $(1) | cut -d' ' -f1)\"" $(2)/report.json || \
  { echo "$(1) is not an input of the sign-off run in $(2)"; exit 1; }

# Hand-off SDC of one level in both modes, and its reading without the helper
hand_off_sdc = for mode in func shift; do \
  sdc=$(VIEWS_DIR)/$(1).$$mode.sdc; log=$(VIEWS_LOGS)/$(1).$$mode; echo "$$sdc: writing, then reading back"; \
  ACQ_ODB=$(2) ACQ_MACRO_LIBS="$(3)" ACQ_VIEWS=$(VIEWS_DIR) ACQ_SDC=$(CURDIR)/constraints/$(1).$$mode.sdc \
    ACQ_SDC_OUT=$$sdc ACQ_SLACK=$$log.slack $(OPENROAD) scripts/write_hand_off_sdc.tcl > $$log.log 2>&1 && \
  ACQ_ODB=$(2) ACQ_MACRO_LIBS="$(3)" ACQ_VIEWS=$(VIEWS_DIR) ACQ_HAND_OFF_SDC=$$sdc \
    ACQ_SDC_OUT=$$log.read_back.sdc ACQ_SLACK=$$log.read_back.slack $(OPENROAD) scripts/write_hand_off_sdc.tcl \
    > $$log.read_back.log 2>&1 && \
  diff <(grep -v '^\#' $$sdc) <(grep -v '^\#' $$log.read_back.sdc) > $$log.diff && \
  diff $$log.slack $$log.read_back.slack >> $$log.diff || \
  { echo "$(1), $$mode mode: hand-off SDC not written or read differently, see $$log.*"; exit 1; }; \
  echo "$$sdc: read back alike"; done

.PHONY: views-only views-levels
views: partition-abstract top-closure
	$(MAKE) --no-print-directory views-only

views-only: $(SRAM_LIBS)
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	$(call signed_input,$(PARTITION_RESULTS)/6_final.odb,$(SIGNOFF_PARTITION))
	$(call signed_input,$(TOP_RESULTS)/6_final.odb,$(SIGNOFF_TOP))
	$(call signed_input,$(TOP_FINAL).gds,$(SIGNOFF_TOP))
	for view in $(PARTITION_VIEW_FILES); do \
	  $(call signed_input,$(PARTITION_VIEWS)/$$view,$(SIGNOFF_TOP)); \
	  cp $(PARTITION_VIEWS)/$$view $(VIEWS_DIR)/$$view; \
	done
	$(call signed_input,$(VIEWS_DIR)/acq_partition.gds,$(SIGNOFF_PARTITION))
	cp $(TOP_FINAL).gds $(VIEWS_DIR)/acq_top.gds
	cp $(SIGNOFF_PARTITION)/layout/final.v $(VIEWS_DIR)/acq_partition.v
	cp $(SIGNOFF_TOP)/layout/final.v $(VIEWS_DIR)/acq_top.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(SIGNOFF_PARTITION)/parasitics/$$corner.spef $(VIEWS_DIR)/acq_partition_$$corner.spef && \
	  cp $(SIGNOFF_TOP)/parasitics/$$corner.spef $(VIEWS_DIR)/acq_top_$$corner.spef || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  ACQ_CORNER=$$corner ACQ_VIEWS=$(VIEWS_DIR) ACQ_ODB=$(TOP_RESULTS)/6_final.odb ACQ_SDC=$(CURDIR)/constraints/acq_top.flow.sdc \
	    $(OPENROAD) scripts/write_top_views.tcl > $(VIEWS_LOGS)/acq_top_$$corner.log 2>&1 || \
	    { tail -5 $(VIEWS_LOGS)/acq_top_$$corner.log; exit 1; }; \
	  tail -2 $(VIEWS_LOGS)/acq_top_$$corner.log; \
	done
	@$(call hand_off_sdc,acq_partition,$(PARTITION_RESULTS)/6_final.odb,$(PARTITION_MACRO_LIBS))
	@$(call hand_off_sdc,acq_top,$(TOP_RESULTS)/6_final.odb,$(TOP_MACRO_LIBS))
	$(PYTHON) scripts/pulser_pins.py $(VIEWS_DIR)/acq_top.lef $(VIEWS_DIR)/acq_top_pulser_pins.csv

# Levels and slack of the top against the hand-off views
# levels passes when the partition's own sign-off run passed on the GDS that the views hold and on
# the RTL in the tree. slack times the top by the views' Liberty, as the top's sign-off does.
views-levels:
	$(SIGNOFF) run signoff/acq_top.toml --only levels,slack -j $(NUM_CORES) --out $(VIEWS_LOGS)/levels \
	  -D views=$(call relative,$(VIEWS_DIR)) -D results=$(call relative,$(TOP_RESULTS))

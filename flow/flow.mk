# Flow targets, included by the project's Makefile and run from the project's root

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
export TMPDIR ?= /tmp

BUILD_DIR := $(CURDIR)/build
OPENROAD := openroad -no_splash -no_init -threads $(NUM_CORES) -exit
# The platform lets repair swap a cell only for one of the same footprint, so it could not upsize
# weak drivers. It sets that without ?=, so it is overridden on the command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) SRAM_LIB_DIR=$(SRAM_LIB_DIR) \
  MATCH_CELL_FOOTPRINT=0

# SRAM Liberty for the flow
# A_DOUT's max_capacitance reads 6.4e-14 in a file whose unit is the pF. Its load tables end at
# 0.064 pF, which the flow's copy takes as the limit.
# The inputs' slew limits are cut to 90%, so that repair drives them with margin. Run r26 left
# A_ADDR[6] at 0.592 ns against the kit's 0.595 ns at sign-off.
SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
export SRAM_LIB_DIR := $(BUILD_DIR)/sram_lib
SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(SRAM_LIB_DIR)/$(SRAM)_$(corner).lib)

$(SRAM_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(SRAM_LIB_DIR)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< | \
	  awk 'match($$0, /max_transition *: *"[0-9.]+"/) { split(substr($$0, RSTART, RLENGTH), field, "\""); \
	    if (field[2] < 1) { sub(/"[0-9.]+"/, sprintf("\"%.4f\"", 0.9 * field[2])); scaled++ } } { print } \
	    END { if (!scaled) exit 1 }' > $@
	grep -q 'max_capacitance  : "0.064"' $@

# Outline of both levels, which the floorplan check reads too
export PROJECT_RTL ?= $(CURDIR)/rtl
PROJECT_FLOW := $(CURDIR)/flow
include $(PROJECT_FLOW)/outline.mk

# Build folders of both levels. A build of another configuration takes a folder of its own
# (WORK_ROOT) and names its copy of the RTL (PROJECT_RTL).
WORK_ROOT ?= $(BUILD_DIR)

PARTITION_WORK := $(WORK_ROOT)/acq_partition
PARTITION_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/acq_partition/config.mk WORK_HOME=$(PARTITION_WORK)/orfs
PARTITION_RESULTS := $(PARTITION_WORK)/orfs/results/ihp-sg13g2/acq_partition/base
PARTITION_VIEWS := $(PARTITION_WORK)/views

TOP_WORK := $(WORK_ROOT)/acq_top
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/acq_top/config.mk WORK_HOME=$(TOP_WORK)/orfs PARTITION_VIEWS=$(PARTITION_VIEWS)
TOP_RESULTS := $(TOP_WORK)/orfs/results/ihp-sg13g2/acq_top/base

.PHONY: synth floorplan place abstract check-floorplan images ci-place synth-lanes8
.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route partition-final partition-abstract
.PHONY: top-netlist top-synth top-floorplan top-place top-cts top-route top-final clean-partition clean-top

# The flow tracks files, not settings: after a change of a configuration or a hook, clean the level
clean-partition:
	rm -rf $(PARTITION_WORK)/orfs $(PARTITION_VIEWS)

clean-top:
	rm -rf $(TOP_WORK)/orfs

# Partition
partition-synth: $(SRAM_LIBS)
	$(PARTITION_ORFS) synth

partition-floorplan: partition-synth
	$(PARTITION_ORFS) floorplan

partition-place: partition-floorplan
	$(PARTITION_ORFS) place

partition-cts: partition-place
	$(PARTITION_ORFS) cts

partition-route: partition-cts
	$(PARTITION_ORFS) route

# The flow's GDS rule hangs on a phony target, so each call of its finish streams the GDS again
# with a new date in the header. The top trusts the partition's GDS only as the exact file that
# the partition's own sign-off passed, so a GDS newer than the routed database is kept.
final_gds_current = [ -s $(1)/6_final.gds ] && [ $(1)/6_final.gds -nt $(1)/5_route.odb ]

partition-final: partition-route
	if $(call final_gds_current,$(PARTITION_RESULTS)); then echo "acq_partition: GDS is current"; \
	else $(PARTITION_ORFS) finish; fi

# Views of the routed partition for the top, one corner a session
# The views are written to a folder of their own, and a view replaces the top's copy only when its
# content differs, so that a partition ECO that leaves the LEF and Liberty as they were does not
# rebuild the top.
PARTITION_VIEWS_NEW := $(PARTITION_WORK)/views_new
update_view = cmp -s $(1) $(2) || cp $(1) $(2)

partition-abstract: partition-final
	mkdir -p $(PARTITION_VIEWS) $(PARTITION_VIEWS_NEW)
	if [ ! $(PARTITION_VIEWS_NEW)/views.stamp -nt $(PARTITION_RESULTS)/6_final.odb ]; then \
	  for corner in fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C; do \
	    ACQ_ODB=$(PARTITION_RESULTS)/6_final.odb ACQ_SPEF=$(PARTITION_RESULTS)/6_final.spef ACQ_CORNER=$$corner \
	      ACQ_VIEWS=$(PARTITION_VIEWS_NEW) ACQ_SDC=$(CURDIR)/constraints/acq_partition.flow.sdc SRAM_LIB_DIR=$(SRAM_LIB_DIR) \
	      $(OPENROAD) flow/common/write_views.tcl > $(PARTITION_VIEWS_NEW)/views_$$corner.log 2>&1 || exit 1; \
	  done; \
	  touch $(PARTITION_VIEWS_NEW)/views.stamp; \
	fi
	for view in acq_partition.lef acq_partition_fast_1p32V_m40C.lib acq_partition_typ_1p20V_25C.lib \
	  acq_partition_slow_1p08V_125C.lib; do \
	  $(call update_view,$(PARTITION_VIEWS_NEW)/$$view,$(PARTITION_VIEWS)/$$view) || exit 1; \
	done
	$(call update_view,$(PARTITION_RESULTS)/6_final.gds,$(PARTITION_VIEWS)/acq_partition.gds)
	$(call update_view,$(PARTITION_RESULTS)/6_final.v,$(PARTITION_VIEWS)/acq_partition.v)

# Top level
# The top's netlist needs no partition views. Its database does, for the partition's size and pins.
top-netlist: $(SRAM_LIBS)
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

top-synth: partition-abstract
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	if $(call final_gds_current,$(TOP_RESULTS)) && [ $(TOP_RESULTS)/6_final.gds -nt $(PARTITION_VIEWS)/acq_partition.gds ]; then \
	  echo "acq_top: GDS is current"; \
	else $(TOP_ORFS) finish; fi

# Grid ECO on a routed top
# Brings a top routed with the earlier grid up to the current one (flow/acq_top/grid_eco.tcl) and
# takes it to GDS. GRID_ECO_IN names the routed database. Only TopMetal1, TopMetal2 and TopVia2
# change, so the routing is kept.
.PHONY: top-grid-eco
top-grid-eco:
	test -s "$(GRID_ECO_IN)"
	ACQ_ODB_IN=$(GRID_ECO_IN) ACQ_ODB_OUT=$(TOP_RESULTS)/5_2_route.odb $(OPENROAD) flow/acq_top/grid_eco.tcl
	$(MAKE) --no-print-directory top-eco-finish

# Fill, final report and GDS of a routed top that an ECO wrote as 5_2_route.odb
.PHONY: top-eco-finish
top-eco-finish:
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Timing ECO on a routed top
# Sizes up cells on the failing setup paths (flow/acq_top/timing_eco.tcl) on a routed database
# before fill, TIMING_ECO_IN, routes the changed nets (flow/acq_top/timing_eco_route.tcl) and takes
# the result to GDS. TIMING_ECO_SPEF names the slow corner's parasitics of a sign-off run of the
# same layout, TIMING_ECO_MARGIN the setup margin; without a SPEF the ECO extracts the database
# itself and keeps its wider default margin. top-timing-eco-route runs the routing again on the
# legalized database that the ECO saved.
# TIMING_ECO_PARTITION_DERATE sets a late derate on the partitions' arcs that stands for the gap
# between flat timing and the views, and TIMING_ECO_NEIGHBOUR_WINDOW lets small cells within that
# many um of a resized cell move aside, and TIMING_ECO_CLOCK_WINDOW delays the earliest clock taps
# and gates until every register of the top arrives within that many ns of the latest
# (flow/acq_top/timing_eco.tcl); all three are off unless given. TIMING_ECO_ROUTE_RETRIES bounds
# the router sessions that follow the first while violations are left (3 unless given), and
# TIMING_ECO_KEEP_ROUTER_VIOLATIONS = 1 writes the result with the router's violations left
# (flow/acq_top/timing_eco_route.tcl).
TIMING_ECO_ROUTE_RETRIES ?= 3
TIMING_ECO_KEEP_ROUTER_VIOLATIONS ?= 0
TIMING_ECO_SPEF ?=
TIMING_ECO_MARGIN ?=
TIMING_ECO_PARTITION_DERATE ?=
TIMING_ECO_NEIGHBOUR_WINDOW ?=
TIMING_ECO_CLOCK_WINDOW ?=
.PHONY: top-timing-eco top-timing-eco-route
top-timing-eco:
	test -s "$(TIMING_ECO_IN)"
	ACQ_ODB_IN=$(TIMING_ECO_IN) ACQ_ODB_OUT=$(TOP_RESULTS)/5_2_route.odb ACQ_ECO_WORK=$(TOP_WORK)/timing_eco \
	  ACQ_ECO_SPEF=$(TIMING_ECO_SPEF) ACQ_ECO_MARGIN=$(TIMING_ECO_MARGIN) \
	  ACQ_ECO_PARTITION_DERATE=$(TIMING_ECO_PARTITION_DERATE) ACQ_ECO_NEIGHBOUR_WINDOW=$(TIMING_ECO_NEIGHBOUR_WINDOW) \
	  ACQ_ECO_CLOCK_WINDOW=$(TIMING_ECO_CLOCK_WINDOW) ACQ_ECO_ROUTE_RETRIES=$(TIMING_ECO_ROUTE_RETRIES) \
	  ACQ_ECO_KEEP_ROUTER_VIOLATIONS=$(TIMING_ECO_KEEP_ROUTER_VIOLATIONS) \
	  ACQ_ECO_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PARTITION_VIEWS)/acq_partition_slow_1p08V_125C.lib" \
	  ACQ_SDC=$(CURDIR)/constraints/acq_top.func.sdc PROJECT_FLOW=$(CURDIR)/flow NUM_CORES=$(NUM_CORES) \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $(OPENROAD) flow/acq_top/timing_eco.tcl
	$(MAKE) --no-print-directory top-eco-finish

top-timing-eco-route:
	test -s $(TOP_WORK)/timing_eco/eco_legalized.odb
	ACQ_ECO_WORK=$(TOP_WORK)/timing_eco ACQ_ODB_OUT=$(TOP_RESULTS)/5_2_route.odb \
	  ACQ_ECO_ROUTE_RETRIES=$(TIMING_ECO_ROUTE_RETRIES) ACQ_ECO_KEEP_ROUTER_VIOLATIONS=$(TIMING_ECO_KEEP_ROUTER_VIOLATIONS) \
	  $(OPENROAD) flow/acq_top/timing_eco_route.tcl
	$(MAKE) --no-print-directory top-eco-finish

# Antenna ECO on a routed top
# Puts a diode beside each input pin named in ANTENNA_ECO_PINS_FILE, one a line, on a routed
# database before fill, ANTENNA_ECO_IN, routes the diodes' nets again
# (flow/acq_top/antenna_eco.tcl) and takes the result to GDS. The closure below writes the file
# from sign-off's antenna check. In a fresh session the router flags one Metal2 spacing between _07903_ and a
# held clock net of run r57, 725 um from the diode, that sign-off's DRC passed on the flow's
# layout, and routing that net afresh left it unrouted. So the stage routes once, with no
# retries, keeps the router's report, and leaves the judgement to sign-off.
.PHONY: top-antenna-eco
top-antenna-eco:
	test -s "$(ANTENNA_ECO_IN)" && test -s "$(ANTENNA_ECO_PINS_FILE)"
	ACQ_ODB_IN=$(ANTENNA_ECO_IN) ACQ_ODB_OUT=$(TOP_RESULTS)/5_2_route.odb ACQ_ECO_WORK=$(TOP_WORK)/antenna_eco \
	  ACQ_ANTENNA_PINS_FILE=$(ANTENNA_ECO_PINS_FILE) ACQ_ECO_ROUTE_RETRIES=0 ACQ_ECO_KEEP_ROUTER_VIOLATIONS=1 \
	  $(OPENROAD) flow/acq_top/antenna_eco.tcl
	$(MAKE) --no-print-directory top-eco-finish

# Flat timing of the top with its partitions (scripts/flat_timing.tcl) in mode $(1) at corner $(2),
# on the netlists and parasitics of the top's sign-off folder $(3) and of the partition's, $(4)
flat_timing = env ACQ_MODE=$(1) ACQ_CORNER=$(2) ACQ_TOP_NETLIST=$(3)/layout/final.v \
  ACQ_PARTITION_NETLIST=$(4)/layout/final.v ACQ_TOP_SPEF=$(3)/parasitics/$(2).spef \
  ACQ_PARTITION_SPEF=$(4)/parasitics/$(2).spef ACQ_PARTITION_VIEW=$(PARTITION_VIEWS)/acq_partition_$(2).lib \
  sta -no_splash -exit $(CURDIR)/scripts/flat_timing.tcl

# Closure of the routed top
# The flow's routing of the top ends after one round of repair (ECO_REPAIR_ROUNDS in its
# configuration). Each round of the closure then judges the top's GDS by sign-off's slack and
# antenna checks and by flat timing, in both modes at the slow and the fast corner. Sign-off times
# the partitions by their views, flat timing by their netlists and parasitics, where their
# registers are clocked later than the views' clock tree path says; flat timing takes the
# partition's netlist and parasitics from sign-off's slack check on the partition, run once at the
# start. When sign-off's slack or flat timing's setup fails, the timing ECO sizes the failing paths
# on the slow-corner parasitics that the check extracted from that layout, with a late derate of
# 1.10 on the partitions' arcs in place of the constraints' 1.05, which stands for that gap
# (flow/acq_top/timing_eco.tcl), and takes the result to GDS again; resized cells' neighbours
# within 15 um may move aside. Each round also checks that every gate that a partition drives,
# and every partition input on a net of BLOCK_DIODE_MIN_SPAN um and more, has an antenna diode of
# its own (scripts/check_block_diodes.tcl): the repairs after the diodes went in put new cells on
# those nets. When timing passes and the antenna check or that one fails, the antenna ECO puts a
# diode beside each input pin that they name (scripts/antenna_pins.py reads the antenna check's
# report).
# Both ECOs route once and keep the router's report: on run r58's layout the router flags a Metal2
# spacing between _07903_ and the held clock net u_top_regs.g_map[11].entry_clk in every session,
# which sign-off's routing and DRC checks passed on runs r57 and r58, and routing _07903_ afresh
# left it unrouted (the timing ECO's first try of run r59).
# A round makes one ECO, so that each ECO starts from a layout that the checks have read. The
# closure stops with an error when a check still fails after TOP_CLOSURE_ROUNDS rounds, when flat
# timing fails on anything but setup, which no ECO here mends, and when the checks give no verdict
# or the report names no pin.
TOP_CLOSURE_ROUNDS ?= 3
TOP_CLOSURE_MARGIN ?= 0.15
TOP_CLOSURE_DERATE ?= 1.10
TOP_CLOSURE_WINDOW ?= 15
TOP_CLOSURE_DIR = $(TOP_WORK)/closure
FLAT_CORNERS = $(CORNER_SLOW) $(CORNER_FAST)
.PHONY: top-closure
top-closure: top-final
	mkdir -p $(TOP_CLOSURE_DIR)
	@partition=$(TOP_CLOSURE_DIR)/partition; \
	echo "acq_top closure: sign-off's slack check on the partition, for flat timing, in $$partition"; \
	$(SIGNOFF) run signoff/acq_partition.toml --only slack -j $(NUM_CORES) --out $$partition \
	  -D results=$(call relative,$(PARTITION_RESULTS)) > $$partition.log 2>&1; \
	grep -E '^(PASS|FAIL) +slack|^figures:' $$partition.log; \
	for corner in $(FLAT_CORNERS); do \
	  [ -s $$partition/parasitics/$$corner.spef ] && [ -s $$partition/layout/final.v ] || \
	    { echo "acq_top closure: the partition's check left no netlist or $$corner parasitics, see $$partition.log"; exit 1; }; \
	done; \
	for round in $$(seq 0 $(TOP_CLOSURE_ROUNDS)); do \
	  out=$(TOP_CLOSURE_DIR)/checks_$$round; \
	  echo "acq_top closure, round $$round: sign-off's slack and antenna checks and flat timing in $$out"; \
	  $(SIGNOFF) run signoff/acq_top.toml --only slack,antenna -j $(NUM_CORES) --out $$out \
	    -D results=$(call relative,$(TOP_RESULTS)) -D views=$(call relative,$(PARTITION_VIEWS)) > $$out.log 2>&1; \
	  grep -E '^(PASS|FAIL) +(slack|antenna)|^figures:' $$out.log; \
	  grep -qE '^(PASS|FAIL) +slack' $$out.log && grep -qE '^(PASS|FAIL) +antenna' $$out.log && \
	    [ -s $$out/layout/final.v ] || { echo "acq_top closure: the checks gave no verdict, see $$out.log"; exit 1; }; \
	  for mode in func shift; do for corner in $(FLAT_CORNERS); do \
	    $(call flat_timing,$$mode,$$corner,$$out,$$partition) > $$out/flat_$${mode}_$$corner.log 2>&1 & \
	  done; done; wait; \
	  flat=pass; flat_setup=pass; \
	  for mode in func shift; do for corner in $(FLAT_CORNERS); do \
	    log=$$out/flat_$${mode}_$$corner.log; \
	    grep -E '^(func|shift) .* (setup|hold): worst slack|^FAIL' $$log | sed 's/^/flat timing: /'; \
	    grep -qx "flat_timing $$mode $$corner: passed" $$log && continue; \
	    flat=fail; \
	    if grep -q '^FAIL: setup slack' $$log && [ $$(grep -c '^FAIL' $$log) -eq 1 ] && \
	      grep -qx "flat_timing $$mode $$corner: 1 failures" $$log; then flat_setup=fail; \
	    else echo "acq_top closure: flat timing fails in $$mode at $$corner on other than setup, see $$log"; exit 1; fi; \
	  done; done; \
	  diodes=$(TOP_CLOSURE_DIR)/block_diode_pins_$$round.txt; \
	  $(call block_diode_check,acq_top,$(TOP_RESULTS)/6_final.odb,ACQ_PINS_OUT=$$diodes) > $$out/block_diodes.log 2>&1; \
	  grep -E '^block diodes:|^BLOCK DIODES' $$out/block_diodes.log; \
	  grep -qE '^BLOCK DIODES (PASS|FAIL)' $$out/block_diodes.log && [ -f $$diodes ] || \
	    { echo "acq_top closure: the block diode check gave no verdict, see $$out/block_diodes.log"; exit 1; }; \
	  if grep -q '^SIGNOFF PARTIAL acq_top (not signed off): 2 passed;' $$out.log && \
	    grep -qE '^PASS +slack' $$out.log && grep -qE '^PASS +antenna' $$out.log && [ $$flat = pass ] && \
	    grep -q '^BLOCK DIODES PASS' $$out/block_diodes.log; then \
	    echo "acq_top closure: slack, antenna, block diodes and flat timing pass after $$round ECO rounds"; exit 0; \
	  fi; \
	  [ $$round -lt $(TOP_CLOSURE_ROUNDS) ] || break; \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_CLOSURE_DIR)/5_2_route_$$round.odb || exit 1; \
	  if grep -qE '^FAIL +slack' $$out.log || [ $$flat_setup = fail ]; then \
	    [ -s $$out/parasitics/$(CORNER_SLOW).spef ] || \
	      { echo "acq_top closure: the slack check left no parasitics, see $$out.log"; exit 1; }; \
	    $(MAKE) --no-print-directory top-timing-eco TIMING_ECO_IN=$(TOP_CLOSURE_DIR)/5_2_route_$$round.odb \
	      TIMING_ECO_SPEF=$$out/parasitics/$(CORNER_SLOW).spef TIMING_ECO_MARGIN=$(TOP_CLOSURE_MARGIN) \
	      TIMING_ECO_PARTITION_DERATE=$(TOP_CLOSURE_DERATE) TIMING_ECO_NEIGHBOUR_WINDOW=$(TOP_CLOSURE_WINDOW) \
	      TIMING_ECO_ROUTE_RETRIES=0 TIMING_ECO_KEEP_ROUTER_VIOLATIONS=1 \
	      > $(TOP_CLOSURE_DIR)/timing_eco_$$round.log 2>&1 || \
	      { tail -20 $(TOP_CLOSURE_DIR)/timing_eco_$$round.log; echo "acq_top closure: timing ECO of round $$round failed"; exit 1; }; \
	    grep -E '^(against|round|after sizing|legalization|ECO:)' $(TOP_CLOSURE_DIR)/timing_eco_$$round.log; \
	  else \
	    pins=$(TOP_CLOSURE_DIR)/antenna_pins_$$round.txt; \
	    if grep -qE '^FAIL +antenna' $$out.log; then \
	      $(PYTHON) scripts/antenna_pins.py $$out/antenna $$pins.check || \
	        { echo "acq_top closure: no pin read from the antenna check's report in $$out/antenna"; exit 1; }; \
	    else : > $$pins.check; fi; \
	    cat $$pins.check $$diodes | awk '!seen[$$0]++' > $$pins; \
	    [ -s $$pins ] || { echo "acq_top closure: round $$round fails with no pin to mend"; exit 1; }; \
	    $(MAKE) --no-print-directory top-antenna-eco ANTENNA_ECO_IN=$(TOP_CLOSURE_DIR)/5_2_route_$$round.odb \
	      ANTENNA_ECO_PINS_FILE=$$pins > $(TOP_CLOSURE_DIR)/antenna_eco_$$round.log 2>&1 || \
	      { tail -20 $(TOP_CLOSURE_DIR)/antenna_eco_$$round.log; echo "acq_top closure: antenna ECO of round $$round failed"; exit 1; }; \
	    grep -E '^ECO:' $(TOP_CLOSURE_DIR)/antenna_eco_$$round.log; \
	  fi; \
	done; \
	echo "acq_top closure: a check still fails after $(TOP_CLOSURE_ROUNDS) ECO rounds"; exit 1

# Partition clock entries drawn again on a routed top
# Redraws the four entries of a routed database before fill, ENTRY_ECO_IN, with the current
# flow/acq_top/clock_entry_route.tcl, and takes the result to GDS. The stage routes nothing, so
# it stops when another net's wire stands within the spacing rule of the new shapes. Run r48 is
# run r47's routing with the entries of this script.
.PHONY: top-entry-eco
top-entry-eco:
	test -s "$(ENTRY_ECO_IN)"
	ACQ_ODB_IN=$(ENTRY_ECO_IN) ACQ_ODB_OUT=$(TOP_RESULTS)/5_2_route.odb PROJECT_FLOW=$(CURDIR)/flow BLOCK_CLOCK_PINS=core_clk \
	  $(OPENROAD) flow/acq_top/entry_eco.tcl
	$(MAKE) --no-print-directory top-eco-finish

# Timing repair after placement, and the placed timing of both levels
.PHONY: place-repair report-timing
place-repair: place
	$(PARTITION_ORFS) place_repair_timing
	$(TOP_ORFS) place_repair_timing

report-timing: place
	ACQ_ODB=$(PARTITION_RESULTS)/3_place.odb ACQ_SDC=$(CURDIR)/constraints/acq_partition.flow.sdc \
	  ACQ_LIB_DIRS="$(SRAM_LIB_DIR)" $(OPENROAD) scripts/report_placed_timing.tcl
	ACQ_ODB=$(TOP_RESULTS)/3_place.odb ACQ_SDC=$(CURDIR)/constraints/acq_top.flow.sdc \
	  ACQ_LIB_DIRS="$(SRAM_LIB_DIR) $(PARTITION_VIEWS)" $(OPENROAD) scripts/report_placed_timing.tcl

# Both levels
synth: partition-synth top-synth
floorplan: partition-floorplan top-floorplan
place: partition-place top-place
abstract: partition-abstract

# Floorplan and scan targets of the placed levels
check-floorplan: place
	ACQ_LEVEL=acq_partition ACQ_ODB=$(PARTITION_RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	ACQ_LEVEL=acq_top ACQ_ODB=$(TOP_RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Continuous integration: the partition through global placement, in a folder of its own
# Constraints, macros and supplies are checked on the global placement. The floorplan check needs
# legal cell positions for its keep-outs, so it runs after detailed placement.
CI_WORK ?= $(BUILD_DIR)/ci/acq_partition
CI_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/acq_partition/config.mk WORK_HOME=$(CI_WORK)/orfs
CI_RESULTS := $(CI_WORK)/orfs/results/ihp-sg13g2/acq_partition/base
ci-place: $(SRAM_LIBS)
	rm -rf $(CI_WORK)
	$(CI_ORFS) synth floorplan
	$(CI_ORFS) $(CI_RESULTS)/3_3_place_gp.odb
	ACQ_ODB=$(CI_RESULTS)/3_3_place_gp.odb ACQ_SDC=$(CURDIR)/constraints/acq_partition.flow.sdc \
	  ACQ_LOGS=$(CI_WORK)/orfs/logs/ihp-sg13g2/acq_partition/base $(OPENROAD) scripts/check_place.tcl
	$(CI_ORFS) place
	ACQ_LEVEL=acq_partition ACQ_ODB=$(CI_RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Pictures of the placed levels
images: place
	ACQ_ODB=$(PARTITION_RESULTS)/3_place.odb ACQ_IMAGE=$(PARTITION_WORK)/acq_partition_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/save_image.tcl
	ACQ_ODB=$(TOP_RESULTS)/3_place.odb ACQ_IMAGE=$(TOP_WORK)/acq_top_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/save_image.tcl

# A copy of the RTL whose header sets the lane count that its folder names (build/lanesN/rtl)
$(BUILD_DIR)/lanes%/rtl/acq_config.vh: $(wildcard rtl/*.v rtl/*.vh)
	rm -rf $(BUILD_DIR)/lanes$*/rtl
	mkdir -p $(BUILD_DIR)/lanes$*
	cp -r rtl $(BUILD_DIR)/lanes$*/rtl
	sed -i 's/`define ACQ_LANES [0-9]*/`define ACQ_LANES $*/' $@
	grep -q '`define ACQ_LANES $*' $@

# Both levels at 8 lanes a partition
LANES8_WORK := $(BUILD_DIR)/lanes8
LANES8_RTL := $(LANES8_WORK)/rtl

.PHONY: place-lanes8 ci-place-lanes8
place-lanes8: $(LANES8_RTL)/acq_config.vh
	$(MAKE) --no-print-directory place images WORK_ROOT=$(LANES8_WORK) PROJECT_RTL=$(LANES8_RTL)

ci-place-lanes8: $(LANES8_RTL)/acq_config.vh
	$(MAKE) --no-print-directory ci-place CI_WORK=$(LANES8_WORK)/ci/acq_partition PROJECT_RTL=$(LANES8_RTL)

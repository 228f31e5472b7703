# prach_detector build

FLOW_HOME ?= /opt/orfs/flow
include flow/config.mk
include flow/stages.mk

NUM_CORES ?= 8
OPENROAD  ?= openroad

BUILD_DIR  = build
SYNTH_DIR  = $(BUILD_DIR)/synth
FLOW_DIR   = $(BUILD_DIR)/flow
SYNTH_RESULTS = $(SYNTH_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
SYNTH_ODB     = $(SYNTH_RESULTS)/1_synth.odb

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_SCRIPTS = flow/setup.tcl flow/stages.mk
RUN_STAGE = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

export FLOW_HOME NUM_CORES SYNTH_ODB FLOW_DIR

.PHONY: synth floorplan place cts route eco final signoff signoff-a1 own-checks check-rtl-equiv check-power-sources check-final-scan \
	check-final-slvt check-final-floorplan check-final-a1-map check-floorplan check-constraints ci-flow clean-flow \
	check-spares check-m7 check-clock-tree check-scan-chains spare-map clock-arrivals

# ------------------------------------------------------------------
# Synthesis (ORFS)

# ORFS runs its steps one at a time, also under make -j.
ORFS_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(SYNTH_DIR)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

synth: $(SYNTH_ODB)

$(SYNTH_ODB): $(VERILOG_FILES) flow/config.mk
	$(ORFS_MAKE) synth

# ------------------------------------------------------------------
# Floorplan and power grid

floorplan: $(FLOW_DIR)/2_pdn.odb

$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_ODB) flow/floorplan.tcl $(FLOW_SCRIPTS)
	@mkdir -p $(FLOW_DIR)/logs
	$(RUN_STAGE) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	$(RUN_STAGE) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_pdn.log

# ------------------------------------------------------------------
# Placement

place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.png

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_pdn.odb flow/place.tcl $(FLOW_SCRIPTS)
	$(RUN_STAGE) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place.log
	python3 scripts/slack_by_unit.py $(FLOW_DIR)/reports/3_place_endpoints.rpt > $(FLOW_DIR)/reports/3_place_units.rpt

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.odb scripts/layout_image.py
	$(OPENROAD) -python -no_splash -exit scripts/layout_image.py $< $@

# ------------------------------------------------------------------
# Checks

PLACED_ODB = $(FLOW_DIR)/3_place.odb
CHECK_STAGE = CHECK_DB=$(PLACED_ODB) $(RUN_STAGE) flow/check_constraints.tcl

check-floorplan: $(PLACED_ODB)
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py \
		$(FLOW_DIR)/2_floorplan.odb $(PLACED_ODB) 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

check-constraints: $(PLACED_ODB)
	@mkdir -p $(FLOW_DIR)/reports
	CHECK_MODE=func CHECK_SDC=$(SDC_FILE) $(CHECK_STAGE) 2>&1 | tee $(FLOW_DIR)/logs/check_func.log
	CHECK_MODE=shift CHECK_SDC=$(SHIFT_SDC_FILE) $(CHECK_STAGE) 2>&1 | tee $(FLOW_DIR)/logs/check_shift.log

# Layout checks on any stage's database. The database is no prerequisite, so
# a missing one fails the check rather than starting the flow.
SPARES_ODB = $(FLOW_DIR)/4_cts.odb
M7_ODB     = $(FLOW_DIR)/6_final.odb
TREE_ODB   = $(FLOW_DIR)/4_cts.odb
SCAN_ODB   = $(FLOW_DIR)/3_scan.odb

check-spares:
	CHECK_DB=$(SPARES_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl

check-m7:
	CHECK_DB=$(M7_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/check_m7.tcl

check-clock-tree:
	CHECK_DB=$(TREE_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/check_clock_tree.tcl

check-scan-chains:
	$(OPENROAD) -python -no_splash -exit scripts/check_scan_chains.py $(SCAN_ODB)

signoff-early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED_ODB) --out $(BUILD_DIR)/signoff/early

# CI places without timing repair, in a folder of its own
CI_FLOW_DIR = $(BUILD_DIR)/ci-flow

ci-flow:
	$(MAKE) --no-print-directory FLOW_DIR=$(CI_FLOW_DIR) REPAIR_TIMING=0 \
		check-constraints check-floorplan signoff-early

# ------------------------------------------------------------------
# Scan

scan: $(FLOW_DIR)/3_scan.odb

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_place.odb flow/scan.tcl $(FLOW_SCRIPTS)
	$(RUN_STAGE) flow/scan.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_scan.log

check-scan: $(FLOW_DIR)/3_scan.odb scripts/check_scan_shift.sh tb/scan_shift_tb.sv
	scripts/check_scan_shift.sh $(FLOW_DIR)/3_scan.odb $(FLOW_DIR)/reports/scan_chains.txt \
		2>&1 | tee $(FLOW_DIR)/logs/check_scan_shift.log

# ------------------------------------------------------------------
# Clock trees

cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_scan.odb flow/cts.tcl $(FLOW_SCRIPTS)
	$(RUN_STAGE) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_cts.log

# ------------------------------------------------------------------
# Routing, post-route repair, final database and stream-out

# A detailed route of the whole block takes about 20 GB, so the route and
# post-route stages of runs on one machine take turns on a lock file.
DRT_LOCK ?= $(BUILD_DIR)/route.lock

route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb flow/route.tcl $(FLOW_SCRIPTS)
	flock $(DRT_LOCK) $(RUN_STAGE) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_route.log

# Repair on the routed database
eco: $(FLOW_DIR)/5_eco.odb

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_route.odb flow/eco.tcl flow/eco_edit.tcl flow/eco_route.tcl flow/extract.tcl $(FLOW_SCRIPTS)
	flock $(DRT_LOCK) $(RUN_STAGE) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_eco.log

final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_eco.odb flow/final.tcl $(FLOW_SCRIPTS)
	$(RUN_STAGE) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final.log

# The platform's stream-out merges the cell layouts into the DEF with its
# layer map. The register files have no layout (GDS_ALLOW_EMPTY).
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	$(ORFS_MAKE) RESULTS_DIR=$(abspath $(FLOW_DIR)) OBJECTS_DIR=$(abspath $(FLOW_DIR))/objects \
		LOG_DIR=$(abspath $(FLOW_DIR))/logs REPORTS_DIR=$(abspath $(FLOW_DIR))/reports do-gds

# ------------------------------------------------------------------
# Sign-off: the flow from a clean checkout to GDS, the sign-off command and
# the project's own checks on the final layout. A failing check does not
# stop the others, and any failure fails the target.

FINAL_ODB   = $(FLOW_DIR)/6_final.odb
SIGNOFF_OUT = $(BUILD_DIR)/signoff/full

# SIGNOFF_FLAGS=--record writes both levels' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: $(FINAL_ODB) $(FLOW_DIR)/6_final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(FLOW_DIR)/logs/signoff.log || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-a1 || status=1; \
	exit $$status

own-checks: check-rtl-equiv check-power-sources check-final-scan check-reset-x check-final-slvt check-final-floorplan check-final-a1-map check-clock-gate
	$(MAKE) --no-print-directory -k check-spares check-m7 check-clock-tree check-scan-chains \
		SPARES_ODB=$(FINAL_ODB) M7_ODB=$(FINAL_ODB) TREE_ODB=$(FINAL_ODB) SCAN_ODB=$(FINAL_ODB) \
		SPEF=$(abspath $(FLOW_DIR))/6_final.spef

# The set-sum membership restructure after run full2 changes no function:
# cfar_detector of that commit is proven equal to its version before it.
# Later commits change the windows, so the proof takes both from git.
RTL_EQUIV_BASE    ?= 435a64f
RTL_EQUIV_REVISED ?= 1711990
# The prefix adders in the butterfly and the noise floor total, and the
# reciprocal's rounding taps, change no function either: the three units are
# proven equal to their versions at ff81a38, the RTL that run rel11 laid out.
ADDER_EQUIV_BASE ?= ff81a38
check-rtl-equiv:
	scripts/check_rtl_equiv.sh $(RTL_EQUIV_BASE) cfar_detector rtl/cfar_detector.sv $(RTL_EQUIV_REVISED)
	scripts/check_rtl_equiv.sh $(ADDER_EQUIV_BASE) radix4_butterfly
	scripts/check_rtl_equiv.sh $(ADDER_EQUIV_BASE) noise_estimator
	scripts/check_rtl_equiv.sh $(ADDER_EQUIV_BASE) reciprocal

# The IR feed points in both sign-off configurations are the ones that the
# generator gives for this power grid. A1 keeps A0's grid, so it keeps its
# points too.
POWER_GRID_ODB = $(FLOW_DIR)/2_pdn.odb
POWER_CONFIGS  = $(SIGNOFF_CONFIG) $(A1_SIGNOFF_CONFIG)

check-power-sources: $(POWER_GRID_ODB)
	@mkdir -p $(FLOW_DIR)/reports
	CHECK_DB=$< OUT=$(FLOW_DIR)/reports/power_sources.toml $(OPENROAD) -no_init -no_splash -exit scripts/bump_points.tcl
	python3 -c 'import sys; points = open(sys.argv[1]).read().strip(); stale = [name for name in sys.argv[2:] if points not in open(name).read()]; sys.exit("power.sources in " + ", ".join(stale) + " differ from " + sys.argv[1]) if stale else print("power.sources of " + ", ".join(sys.argv[2:]) + " equal " + sys.argv[1])' \
		$(FLOW_DIR)/reports/power_sources.toml $(POWER_CONFIGS)

check-final-scan: $(FINAL_ODB)
	scripts/check_scan_shift.sh $(FLOW_DIR)/6_final.v $(FLOW_DIR)/reports/scan_chains.txt \
		2>&1 | tee $(FLOW_DIR)/logs/check_final_scan.log

check-final-slvt: $(FINAL_ODB)
	CHECK_DB=$(FINAL_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/check_slvt_share.tcl

check-final-floorplan: $(FINAL_ODB)
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(FLOW_DIR)/2_floorplan.odb $(FINAL_ODB)

check-final-a1-map: $(FINAL_ODB)
	CHECK_DB=$(FINAL_ODB) OUT=$(FLOW_DIR)/reports/a1_map_final.txt $(OPENROAD) -no_init -no_splash -exit scripts/a1_map.tcl

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# Slack between clk and axi_clk at each corner, one session a corner, on
# A0's and A1's final databases. The integration notes take the clock
# offset allowed at the pins from these lines.
crossing-margins:
	status=0; \
	for dir in $(A0_FLOW_DIR) $(A1_FLOW_DIR); do \
		for corner in SS TT FF; do \
			lines=$$(CHECK_DB=$$dir/6_final.odb SPEF=$$dir/6_final.spef CORNER=$$corner SDC_FILE=constraints/func.sdc \
				$(OPENROAD) -no_init -no_splash -exit scripts/crossing_margins.tcl) || status=1; \
			echo "$$lines" | grep '^CROSSING' || status=1; \
		done; \
	done; \
	exit $$status

# Register clock arrivals of a stage's database by gate and leaf
clock-arrivals:
	CHECK_DB=$(or $(CHECK_DB),$(TREE_ODB)) $(OPENROAD) -no_init -no_splash -exit scripts/clock_arrivals.tcl

# Hold buffers of a stage's database by the kind of pin they pad
hold-buffer-causes:
	CHECK_DB=$(or $(CHECK_DB),$(TREE_ODB)) $(OPENROAD) -no_init -no_splash -exit scripts/hold_buffer_causes.tcl

# Spare map of the final database, with the spares that its A1 map takes.
# The map is run first, so that the table never comes from another database.
SPARE_A1_MAP = $(FLOW_DIR)/reports/a1_map_final.txt

spare-map:
	CHECK_DB=$(FINAL_ODB) OUT=$(SPARE_A1_MAP) $(OPENROAD) -no_init -no_splash -exit scripts/a1_map.tcl
	CHECK_DB=$(FINAL_ODB) A1_MAP=$(SPARE_A1_MAP) OUT=doc/spare_map.rst \
		$(OPENROAD) -no_init -no_splash -exit scripts/spare_map.tcl

# ------------------------------------------------------------------
# Hand-off views: make views writes A0's into build/views/a0 and A1's into
# build/views/a1, each set from one final database. As with the checks, the
# databases are no prerequisites, so a missing one fails here rather than
# starting a flow. Each Liberty corner has a session of its own.

VIEW_FLOW_DIR ?= $(FLOW_DIR)
VIEW_NAME     ?= a0
VIEW_DIR       = $(BUILD_DIR)/views/$(VIEW_NAME)
VIEW_CORNERS   = SS TT FF
VIEW_MODES     = func shift
VIEW_SDC_STEPS = $(addprefix views-sdc-,$(VIEW_MODES))
VIEW_LIB_STEPS = $(addprefix views-liberty-,$(VIEW_CORNERS))
RUN_VIEW = VIEW_DB=$(VIEW_FLOW_DIR)/6_final.odb VIEW_DIR=$(VIEW_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" $(RUN_STAGE) flow/views.tcl

.PHONY: views views-set views-layout $(VIEW_SDC_STEPS) $(VIEW_LIB_STEPS)

views:
	status=0; \
	$(MAKE) --no-print-directory views-set VIEW_FLOW_DIR=$(A0_FLOW_DIR) VIEW_NAME=a0 || status=1; \
	$(MAKE) --no-print-directory views-set VIEW_FLOW_DIR=$(A1_FLOW_DIR) VIEW_NAME=a1 || status=1; \
	exit $$status

views-set: $(VIEW_SDC_STEPS) $(VIEW_LIB_STEPS)
	rm -rf $(VIEW_DIR)/work
	ls -l $(VIEW_DIR)

views-layout:
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/logs
	cp $(VIEW_FLOW_DIR)/6_final.gds $(VIEW_DIR)/$(DESIGN_NAME).gds
	VIEW_STEP=layout $(RUN_VIEW) 2>&1 | tee $(VIEW_DIR)/logs/layout.log

$(VIEW_SDC_STEPS): views-sdc-%: views-layout
	VIEW_STEP=sdc VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc $(RUN_VIEW) 2>&1 | tee $(VIEW_DIR)/logs/sdc_$*.log

$(VIEW_LIB_STEPS): views-liberty-%: views-sdc-func
	VIEW_STEP=liberty VIEW_CORNER=$* $(RUN_VIEW) 2>&1 | tee $(VIEW_DIR)/logs/liberty_$*.log

# ------------------------------------------------------------------
# Model, cases and sign-off

SIGNOFF_CONFIG    = signoff/prach_detector.toml
A1_SIGNOFF_CONFIG = signoff/prach_detector_a1.toml

.PHONY: crossing-margins hold-buffer-causes cases check-model bench mutants ci ci-signoff ci-flow check-reset-x check-clock-gate check-slvt a1-map unit-cells scan check-scan signoff-early

cases:
	python3 tests/gen_cases.py
	python3 tests/gen_cases.py --revision A1

check-model:
	python3 model/check_fixed_point.py
	python3 model/check_lobes.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

# The bench on a copy of the RTL built with two detector lanes
.PHONY: bench-lanes2
bench-lanes2:
	scripts/bench_lanes.sh 2 $(BUILD_DIR)/lanes2

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage --out $(BUILD_DIR)/signoff/mutants

check-reset-x:
	scripts/check_reset_x.sh

# bin_power's gated clock pulses exactly for the words in its stages
check-clock-gate:
	scripts/check_clock_gate.sh

check-slvt: $(PLACED_ODB)
	CHECK_DB=$(PLACED_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/check_slvt_share.tcl

# A1 patches on named spares of the placed database
a1-map: $(PLACED_ODB)
	CHECK_DB=$(PLACED_ODB) OUT=$(FLOW_DIR)/reports/a1_map.txt $(OPENROAD) -no_init -no_splash -exit scripts/a1_map.tcl

# Cells per unit, from a synthesis that keeps the hierarchy
UNIT_SYNTH_DIR = $(BUILD_DIR)/synth-units

unit-cells:
	$(ORFS_MAKE) WORK_HOME=$(abspath $(UNIT_SYNTH_DIR)) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	python3 scripts/unit_cells.py $(UNIT_SYNTH_DIR)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff/ci

ci: check-model check-reset-x bench-lanes2 ci-flow ci-signoff

# ------------------------------------------------------------------
# A1 revision: A0's RTL with the patches in eco/, applied to a copy

A1_DIR     = $(BUILD_DIR)/a1
A1_RTL_DIR = $(A1_DIR)/rtl
A1_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: a1-rtl a1-synth a1-bench

a1-rtl: $(A1_DIR)/rtl.stamp

# A patch that needs fuzz to apply was written for other RTL, so it fails.
$(A1_DIR)/rtl.stamp: $(RTL_FILES) $(A1_PATCHES)
	rm -rf $(A1_RTL_DIR) $@
	mkdir -p $(A1_DIR)
	cp -r rtl $(A1_RTL_DIR)
	for patch in $(A1_PATCHES); do \
		patch -p1 -d $(A1_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The bench on the patched copy, with the A1 cases. It judges no layout,
# so it needs no list of the ECO's changed cells.
a1-bench: $(A1_DIR)/rtl.stamp
	signoff run $(A1_SIGNOFF_CONFIG) -j $(NUM_CORES) -D frozen_cells=/dev/null --only design,bench --out $(BUILD_DIR)/signoff/a1-bench

# Synthesis of the patched copy with A0's settings: the functional reference
# of the ECO
A1_SYNTH_DIR = $(A1_DIR)/synth
A1_SYNTH_ODB = $(A1_SYNTH_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_synth.odb

a1-synth: $(A1_SYNTH_ODB)

$(A1_SYNTH_ODB): $(A1_DIR)/rtl.stamp flow/config.mk
	$(ORFS_MAKE) WORK_HOME=$(abspath $(A1_SYNTH_DIR)) \
		VERILOG_FILES="$(addprefix $(CURDIR)/$(A1_DIR)/,$(RTL_FILES))" synth

# ------------------------------------------------------------------
# A1 ECO: spares rewired on A0's final database, in a flow folder of its own

A0_FINAL_ODB ?= $(FINAL_ODB)
A0_FLOW_DIR   = $(patsubst %/,%,$(dir $(A0_FINAL_ODB)))
A0_FINAL_GDS ?= $(A0_FLOW_DIR)/6_final.gds
A1_FLOW_DIR   = $(BUILD_DIR)/flow_a1
PYTHON_EXE   ?= python3

# A detailed route of the whole block takes about 20 GB, so routes on a
# shared build machine wait for each other.
ROUTE_LOCK ?= $(BUILD_DIR)/route.lock

.PHONY: a1 check-a1-xor

a1: $(A1_FLOW_DIR)/6_final.odb $(A1_FLOW_DIR)/6_final.gds

$(A1_FLOW_DIR)/6_final.odb: $(A0_FINAL_ODB) flow/a1_eco.tcl scripts/a1_map.tcl $(FLOW_SCRIPTS)
	@mkdir -p $(A1_FLOW_DIR)/logs
	A0_DB=$(A0_FINAL_ODB) A1_FLOW_DIR=$(A1_FLOW_DIR) flock $(ROUTE_LOCK) $(RUN_STAGE) flow/a1_eco.tcl \
		2>&1 | tee $(A1_FLOW_DIR)/logs/6_a1_eco.log

$(A1_FLOW_DIR)/6_final.gds: $(A1_FLOW_DIR)/6_final.odb
	$(ORFS_MAKE) RESULTS_DIR=$(abspath $(A1_FLOW_DIR)) OBJECTS_DIR=$(abspath $(A1_FLOW_DIR))/objects \
		LOG_DIR=$(abspath $(A1_FLOW_DIR))/logs REPORTS_DIR=$(abspath $(A1_FLOW_DIR))/reports do-gds

# Base layers of A1 against A0's
check-a1-xor:
	$(PYTHON_EXE) scripts/check_base_xor.py $(A0_FINAL_GDS) $(A1_FLOW_DIR)/6_final.gds

# ------------------------------------------------------------------
# A1 sign-off, on the A1 database of the A0 database given

A1_SIGNOFF_OUT = $(BUILD_DIR)/signoff/a1
A1_SIGNOFF_RUN = signoff run $(A1_SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) -D a0=$(A0_FLOW_DIR) -D flow=$(A1_FLOW_DIR)

# Each step runs whatever the steps before it left, so one failure does not
# hide the others, and any failure fails the target.
signoff-a1:
	status=0; \
	for step in a1-rtl a1-synth a1; do \
		$(MAKE) --no-print-directory $$step || status=1; \
	done; \
	mkdir -p $(A1_FLOW_DIR)/logs; \
	$(A1_SIGNOFF_RUN) --out $(A1_SIGNOFF_OUT) 2>&1 | tee $(A1_FLOW_DIR)/logs/signoff.log || status=1; \
	for step in check-a1-xor a1-bench; do \
		$(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

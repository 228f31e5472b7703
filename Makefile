# prach_detector build

FLOW_HOME ?= /opt/orfs/flow
include flow/config.mk

NUM_CORES ?= 8
OPENROAD  ?= openroad

BUILD_DIR  = build
SYNTH_DIR  = $(BUILD_DIR)/synth
FLOW_DIR   = $(BUILD_DIR)/flow
SYNTH_RESULTS = $(SYNTH_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
SYNTH_ODB     = $(SYNTH_RESULTS)/1_synth.odb

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_SCRIPTS = flow/setup.tcl
RUN_STAGE = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

export FLOW_HOME NUM_CORES SYNTH_ODB FLOW_DIR

.PHONY: synth floorplan place check-floorplan check-constraints ci-flow clean-flow

# ------------------------------------------------------------------
# Synthesis (ORFS)

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(SYNTH_DIR)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

synth: $(SYNTH_ODB)

$(SYNTH_ODB): $(VERILOG_FILES) $(SDC_FILE) flow/config.mk
	$(ORFS_MAKE) synth

# ------------------------------------------------------------------
# Floorplan and power grid

floorplan: $(FLOW_DIR)/2_pdn.odb

$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_ODB) flow/floorplan.tcl $(FLOW_SCRIPTS) flow/config.mk
	@mkdir -p $(FLOW_DIR)/logs
	$(RUN_STAGE) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	$(RUN_STAGE) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_pdn.log

# ------------------------------------------------------------------
# Placement

place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_pdn.odb flow/place.tcl $(FLOW_SCRIPTS)
	$(RUN_STAGE) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place.log

# ------------------------------------------------------------------
# Checks

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py \
		$(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/3_place.odb

check-constraints: $(FLOW_DIR)/3_place.odb
	CHECK_MODE=func CHECK_SDC=$(SDC_FILE) $(RUN_STAGE) flow/check_constraints.tcl \
		2>&1 | tee $(FLOW_DIR)/logs/check_func.log
	CHECK_MODE=shift CHECK_SDC=$(SHIFT_SDC_FILE) $(RUN_STAGE) flow/check_constraints.tcl \
		2>&1 | tee $(FLOW_DIR)/logs/check_shift.log

ci-flow: check-floorplan check-constraints

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# ------------------------------------------------------------------
# Model, cases and sign-off

SIGNOFF_CONFIG = signoff/prach_detector.toml

.PHONY: cases check-model bench mutants ci signoff-early

cases:
	python3 tests/gen_cases.py

check-model:
	python3 model/check_fixed_point.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage --out $(BUILD_DIR)/signoff/mutants

ci: check-model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/ci

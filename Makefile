# ============================================================================
# Makefile : Leine-HSU flow, checks and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
DESIGN      := leine_hsu
BUILD       := build/$(DESIGN)
FLOW        := build/flow
STAMPS      := $(FLOW)/stamps
LOGS        := $(FLOW)/logs
THREADS     ?= 4

OPENROAD    := openroad -exit -no_init -threads $(THREADS)
YOSYS       := yosys
SIGNOFF     := signoff run signoff/$(DESIGN).toml

RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES   := flow/$(DESIGN).func.sdc flow/$(DESIGN).shift.sdc
FLOW_COMMON := flow/setup.tcl flow/lib.tcl

.PHONY: all synth floorplan place ci-flow check-floorplan model bench ci clean FORCE

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its sources changes, so a stage
# reruns on an edit and not on a touch or a fresh checkout.
SOURCES_rtl       = $(RTL_FILES)
SOURCES_synth     = flow/synth.tcl flow/setup.tcl
SOURCES_floorplan = flow/floorplan.tcl flow/pad_ring.tcl $(FLOW_COMMON) $(SDC_FILES)
SOURCES_scan      = flow/scan_replace.tcl
SOURCES_macro     = flow/macro_place.tcl
SOURCES_pdn       = flow/pdn.tcl
SOURCES_place     = flow/place.tcl flow/scan_stitch.tcl

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_4_pdn.odb
place: $(BUILD)/3_5_place_dp.odb

$(BUILD)/1_synth.v: $(STAMPS)/rtl.sha $(STAMPS)/synth.sha
	@mkdir -p $(BUILD) $(LOGS)
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl -log $(LOGS)/2_1_floorplan.log > /dev/null

$(BUILD)/2_2_scan.odb: $(BUILD)/2_1_floorplan.odb $(STAMPS)/scan.sha
	$(OPENROAD) flow/scan_replace.tcl -log $(LOGS)/2_2_scan.log > /dev/null

$(BUILD)/2_3_macro.odb: $(BUILD)/2_2_scan.odb $(STAMPS)/macro.sha
	$(OPENROAD) flow/macro_place.tcl -log $(LOGS)/2_3_macro.log > /dev/null

$(BUILD)/2_4_pdn.odb: $(BUILD)/2_3_macro.odb $(STAMPS)/pdn.sha
	$(OPENROAD) flow/pdn.tcl -log $(LOGS)/2_4_pdn.log > /dev/null

$(BUILD)/3_5_place_dp.odb: $(BUILD)/2_4_pdn.odb $(STAMPS)/place.sha
	$(OPENROAD) flow/place.tcl -log $(LOGS)/3_place.log > /dev/null

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Through global placement, then constraints, macros and supplies.
ci-flow: $(BUILD)/2_4_pdn.odb
	LAST_STAGE=3_3_place_gp $(OPENROAD) flow/place.tcl -log $(LOGS)/3_3_place_gp.log > /dev/null
	MODE=shift STAGE=3_3_place_gp $(OPENROAD) flow/ci_checks.tcl -log $(LOGS)/ci_checks_shift.log
	MODE=func STAGE=3_3_place_gp $(OPENROAD) flow/ci_checks.tcl -log $(LOGS)/ci_checks_func.log

CHECK_STAGE ?= 3_3_place_gp

check-floorplan:
	STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl -log $(LOGS)/check_floorplan.log

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Models and bench
# ----------------------------------------------------------------------------

model:
	bash model/run_models.sh

bench:
	$(SIGNOFF) --only design,bench

clean:
	rm -rf $(BUILD)/* $(STAMPS) $(LOGS) $(FLOW)/reports

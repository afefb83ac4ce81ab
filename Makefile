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
SIGNOFF_ARGS ?=

RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES   := flow/$(DESIGN).func.sdc flow/$(DESIGN).shift.sdc
FLOW_COMMON := flow/setup.tcl flow/lib.tcl

.PHONY: all synth floorplan place cts route eco gds views checks signoff signoff-here \
        ci-flow check-floorplan pad-list model bench ci clean FORCE

all: views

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
SOURCES_place     = flow/place.tcl flow/scan_stitch.tcl flow/bus_repeaters.tcl flow/bus_nets.tcl
SOURCES_cts       = flow/cts.tcl flow/cts_outputs.tcl flow/cts_shift.tcl flow/cts_check.tcl
SOURCES_route     = flow/route.tcl flow/route_shift.tcl flow/droute.tcl
SOURCES_eco       = flow/eco.tcl flow/eco_drive.tcl flow/eco_shift.tcl flow/extract.tcl flow/bus_nets.tcl
SOURCES_gds       = flow/gds.py flow/fill.py
SOURCES_views     = flow/views.tcl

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

cts: $(BUILD)/4_4_cts_shift.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(BUILD)/views/$(DESIGN).slow.lib

# A tree with a driver over Liberty's fanout limit is removed, so that make
# does not take it for a finished stage.
$(BUILD)/4_4_cts_shift.odb: $(BUILD)/3_5_place_dp.odb $(STAMPS)/cts.sha
	$(OPENROAD) flow/cts.tcl -log $(LOGS)/4_cts.log > /dev/null
	CORNER=slow $(OPENROAD) flow/cts_outputs.tcl -log $(LOGS)/4_cts_outputs_slow.log > /dev/null
	CORNER=fast $(OPENROAD) flow/cts_outputs.tcl -log $(LOGS)/4_cts_outputs.log > /dev/null
	$(OPENROAD) flow/cts_shift.tcl -log $(LOGS)/4_cts_shift.log > /dev/null
	$(OPENROAD) flow/cts_check.tcl -log $(LOGS)/4_cts_check.log > /dev/null \
	    || { tail -n 1 $(LOGS)/4_cts_check.log; rm -f $@; exit 1; }

$(BUILD)/5_2_route.odb: $(BUILD)/4_4_cts_shift.odb $(STAMPS)/route.sha
	$(OPENROAD) flow/route.tcl -log $(LOGS)/5_1_grt.log > /dev/null
	$(OPENROAD) flow/route_shift.tcl -log $(LOGS)/5_1_grt_shift.log > /dev/null
	$(OPENROAD) flow/droute.tcl -log $(LOGS)/5_2_route.log > /dev/null

# The routed database is extracted in a session of its own, and each ECO
# session repairs on the SPEFs before it: function, then weak buffers on
# the function round's failing paths, then shift hold. A round that
# changes nothing leaves a marker, and the extraction after it copies the
# SPEFs of the stage before.
$(BUILD)/6_final.odb: $(BUILD)/5_2_route.odb $(STAMPS)/eco.sha
	STAGE=5_2_route $(OPENROAD) flow/extract.tcl -log $(LOGS)/6_1_extract.log > /dev/null
	$(OPENROAD) flow/eco.tcl -log $(LOGS)/6_2_eco.log > /dev/null
	STAGE=6_1_eco $(OPENROAD) flow/extract.tcl -log $(LOGS)/6_3_extract.log > /dev/null
	$(OPENROAD) flow/eco_drive.tcl -log $(LOGS)/6_4_eco_drive.log > /dev/null
	STAGE=6_1_drive $(OPENROAD) flow/extract.tcl -log $(LOGS)/6_5_extract.log > /dev/null
	$(OPENROAD) flow/eco_shift.tcl -log $(LOGS)/6_6_eco_shift.log > /dev/null
	STAGE=6_final $(OPENROAD) flow/extract.tcl -log $(LOGS)/6_7_extract.log > /dev/null

# ----------------------------------------------------------------------------
# GDS: kit layouts, seal ring, fill
# ----------------------------------------------------------------------------

KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT     := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
SRAMS       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
KIT_LEFS    := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
KIT_GDS     := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
               $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)

# The seal ring spans the die, whose size is read from the DEF. The kit's
# Activ fill does not finish on a die of this size, so the kit fills metal
# alone and flow/fill.py adds the Activ fill and a denser metal pass.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(STAMPS)/gds.sha
	LEFS="$(KIT_LEFS)" GDS_FILES="$(KIT_GDS)" $(KLAYOUT) -r flow/gds.py \
	    -rd source=$(BUILD)/6_final.def -rd output=$(BUILD)/6_1_merged.gds -rd top=$(DESIGN) \
	    > $(LOGS)/6_gds.log 2>&1
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(BUILD)/6_final.def); \
	$(KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(BUILD)/6_1_merged.gds \
	    -rd output=$(BUILD)/6_2_sealed.gds -rd width=$$die -rd height=$$die >> $(LOGS)/6_gds.log 2>&1
	$(KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(BUILD)/6_3_kit_fill.gds -rd no_activ \
	    $(BUILD)/6_2_sealed.gds >> $(LOGS)/6_gds.log 2>&1
	$(KLAYOUT) -r flow/fill.py -rd input=$(BUILD)/6_3_kit_fill.gds -rd output=$(BUILD)/6_final.gds \
	    >> $(LOGS)/6_gds.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

$(BUILD)/views/$(DESIGN).slow.lib: $(BUILD)/6_final.gds $(STAMPS)/views.sha
	for mode in func shift; do \
	    for corner in typ fast slow; do \
	        MODE=$$mode CORNER=$$corner $(OPENROAD) flow/views.tcl -log $(LOGS)/7_views_$${mode}_$$corner.log > /dev/null || exit 1; \
	    done; \
	done

# The pad list in the integration notes is generated from the final
# database. DB=FILE takes another one.
pad-list:
	@mkdir -p $(LOGS)
	DOC=doc/integration.rst $(OPENROAD) scripts/pad_list.tcl -log $(LOGS)/pad_list.log

# ----------------------------------------------------------------------------
# Own sign-off checks
# ----------------------------------------------------------------------------

# Each check prints its verdict and exits non-zero on a failure. All run,
# and the target fails if any failed.
CHECKS := \
    "$(KLAYOUT) -r scripts/check_tm2_spacing.py -rd input=$(BUILD)/6_final.gds -rd top=$(DESIGN)" \
    "$(OPENROAD) scripts/check_utilization.tcl" \
    "$(OPENROAD) scripts/check_bus_plan.tcl" \
    "bash scripts/scan_shift.sh" \
    "bash scripts/reset_x.sh rtl" \
    "bash scripts/reset_x.sh netlist" \
    "bash scripts/update_latency.sh" \
    "bash scripts/idle_power.sh"

checks: $(BUILD)/views/$(DESIGN).slow.lib
	@failed=0; \
	for check in $(CHECKS); do \
	    echo "checks: $$check"; \
	    eval "$$check" || { failed=$$((failed + 1)); echo "checks: FAILED $$check"; }; \
	done; \
	echo "checks: $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# The committed tree is cloned and built from nothing, so no file that is
# not in git and no stale stage can reach the verdict.
CHECKOUT := build/signoff_checkout

# SIGNOFF_ARGS=--record writes runs/signoff.csv in the checkout, to be
# committed from there.
signoff:
	rm -rf $(CHECKOUT)
	git clone -q . $(CHECKOUT)
	$(MAKE) -C $(CHECKOUT) signoff-here THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)"

signoff-here:
	@status=0; \
	$(MAKE) views || status=1; \
	$(SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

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

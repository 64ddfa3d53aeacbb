# jojoba-dsc implementation

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
BUILD := $(CURDIR)/build

# ORFS with a level's configuration, results in build/LEVEL
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	RESULTS_DIR=$(BUILD)/$(1) LOG_DIR=$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	OPENSTA_EXE=$(shell command -v sta) TMPDIR=/tmp

# One of the own stages, run in the ORFS environment of a level
stage = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/$(2).tcl RUN_LOG_NAME_STEM=$(2)

.SECONDARY:

.PHONY: check-flow-fails synth-cscan place-cscan synth-top place-top groute-top images ci-flow check-floorplan check-floorplan-fails
.DELETE_ON_ERROR:

# Synthesis by ORFS, started afresh since ORFS does not track the configuration
build/%/1_2_yosys.v: flow/%/config.mk flow/common/synth.tcl $(wildcard rtl/*.sv) constraints/%.sdc $(wildcard constraints/*/*.sdc)
	rm -f build/$*/1_1_yosys_canonicalize.rtlil build/$*/1_2_yosys.v
	$(call orfs,$*) $(BUILD)/$*/1_2_yosys.v

# Own stages, each saving a database
build/%/2_floorplan.odb: build/%/1_2_yosys.v flow/common/floorplan.tcl flow/%/outline.tcl flow/%/macros.tcl flow/%/pins.tcl
	$(call stage,$*,floorplan)

build/%/3_pdn.odb: build/%/2_floorplan.odb flow/common/pdn.tcl flow/%/pdn.tcl
	$(call stage,$*,pdn)

build/%/3_place.odb: build/%/3_pdn.odb flow/common/place.tcl flow/common/scan.tcl
	$(call stage,$*,place)

build/%/4_groute.odb: build/%/3_place.odb flow/common/groute.tcl flow/common/routing.tcl
	$(call stage,$*,groute)

# Placed timing in each mode of the sign-off configuration
modes_cscan = func_cs_on scan_shift scan_capture
modes_jojoba_dsc = func_cs_on func_cs_off scan_shift scan_capture

build/%/timing.txt: build/%/3_place.odb flow/common/timing.tcl signoff/%.toml
	for mode in $(modes_$*); do $(call stage,$*,timing) MODE=$$mode; done
	cat $(foreach mode,$(modes_$*),build/$*/timing_$(mode).txt) > $@

# Partition, with its views for the top
synth-cscan: build/cscan/1_2_yosys.v
place-cscan: build/cscan/3_place.odb build/cscan/timing.txt build/cscan/views/cscan.lef

build/cscan/views/cscan.lef: build/cscan/3_place.odb flow/common/views.tcl
	for corner in slow typ fast; do $(call stage,cscan,views) VIEW_CORNER=$$corner; done

# Top
synth-top: build/jojoba_dsc/1_2_yosys.v
place-top: build/jojoba_dsc/3_place.odb build/jojoba_dsc/timing.txt

build/jojoba_dsc/2_floorplan.odb: build/cscan/views/cscan.lef
build/jojoba_dsc/3_place.odb: flow/jojoba_dsc/regions.tcl

# Global route of the top, judged by its congestion before detailed routing
groute-top: build/jojoba_dsc/4_groute.odb

# Pictures of the placed levels and the top's routing congestion, cut to 32 colours to stay small
runs/%_placed.png: build/%/3_place.odb flow/common/image.tcl
	RESULTS_DIR=$(BUILD)/$* IMAGE=$(BUILD)/$*/placed.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/common/image.tcl
	magick $(BUILD)/$*/placed.png -colors 32 PNG8:$@

runs/%_congestion.png: build/%/4_groute.odb flow/common/congestion_image.tcl
	RESULTS_DIR=$(BUILD)/$* IMAGE=$(BUILD)/$*/congestion.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init \
	  flow/common/congestion_image.tcl
	magick $(BUILD)/$*/congestion.png -colors 32 PNG8:$@

images: runs/cscan_placed.png runs/jojoba_dsc_placed.png runs/jojoba_dsc_congestion.png

# Floorplan and scan targets
check-floorplan: place-cscan place-top
	scripts/check_floorplan.sh cscan
	scripts/check_floorplan.sh jojoba_dsc

# Prove that the check fails on a bad floorplan, for the reasons that the case names
check-floorplan-fails: place-cscan
	! scripts/check_floorplan.sh cscan tests/cases/floorplan_bad_cscan.tcl | tee build/cscan/check_floorplan_case.txt
	grep -q "which failed as expected" build/cscan/check_floorplan_case.txt

# Prove that the flow's own checks stop on names that match nothing, unconstrained ports, a turned macro and a cut supply
check-flow-fails: place-cscan
	$(call orfs,cscan) run RUN_SCRIPT=$(CURDIR)/tests/cases/flow_checks_bad.tcl RUN_LOG_NAME_STEM=flow_checks_bad \
		| tee build/cscan/flow_checks_bad.txt
	grep -q "every check failed on its bad input" build/cscan/flow_checks_bad.txt

ci-flow: check-floorplan check-floorplan-fails check-flow-fails

# Own checks on the RTL
.PHONY: latency unit ci

# Groups without contention within 9 cycles, and the check fails at a limit of 7
latency:
	tests/latency/run.sh

# Unit benches of each block
unit:
	BUILD_DIR=$(BUILD)/unit/imaging tests/unit/imaging_core_benches.sh
	BUILD_DIR=$(BUILD)/unit/store tests/unit/sector_store_benches.sh
	BUILD_DIR=$(BUILD)/unit/cscan tests/unit/cscan_units.sh

# Test command: signoff on the sources, own checks, and the flow through placement
ci:
	scripts/ci.sh

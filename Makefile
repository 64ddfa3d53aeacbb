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

# Keep every stage's database
# Make 4.4 takes a file for intermediate under a bare .SECONDARY, or when a pattern alone names it, and an
# intermediate file with a FORCE prerequisite remakes every target above it.
.NOTINTERMEDIATE:

.PHONY: check-flow-fails synth-cscan place-cscan route-cscan synth-top place-top groute-top route-top images ci-flow check-floorplan check-floorplan-fails FORCE
.DELETE_ON_ERROR:

# Content stamps: a stamp is rewritten only when its file's content changes, so a fresh checkout rebuilds nothing
# whose inputs are unchanged
sum = $(patsubst %,build/sums/%.md5,$(1))
FORCE:

# Stamp each source, named here so that make never takes a stamp for intermediate
$(call sum,$(wildcard flow/*/* constraints/*.sdc constraints/*/*.sdc rtl/*.sv signoff/*.toml)): build/sums/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

# A netlist's stamp is taken after synthesis has run, so that the floorplan follows the netlist's content
$(call sum,build/cscan/1_2_yosys.v build/jojoba_dsc/1_2_yosys.v): build/sums/build/%/1_2_yosys.v.md5: build/%/1_2_yosys.v FORCE
	@mkdir -p $(dir $@)
	@md5sum build/$*/1_2_yosys.v | cmp -s - $@ || md5sum build/$*/1_2_yosys.v > $@

# Synthesis by ORFS, started afresh since ORFS does not track the configuration
build/%/1_2_yosys.v: $(call sum,flow/%/config.mk flow/common/synth.tcl $(wildcard rtl/*.sv) constraints/%.sdc $(wildcard constraints/*/*.sdc))
	rm -f build/$*/1_1_yosys_canonicalize.rtlil build/$*/1_2_yosys.v
	$(call orfs,$*) $(BUILD)/$*/1_2_yosys.v

# Files that every own stage reads
common = flow/common/checks.tcl flow/common/query.tcl flow/common/libraries.tcl flow/common/parasitics.tcl \
	flow/common/layer_rc.tcl \
	flow/common/config.mk flow/%/config.mk

# Own stages, each saving a database
build/%/2_floorplan.odb: $(call sum,build/%/1_2_yosys.v $(common) flow/common/floorplan.tcl flow/%/outline.tcl flow/%/macros.tcl flow/%/pins.tcl)
	$(call stage,$*,floorplan)

build/%/3_pdn.odb: build/%/2_floorplan.odb $(call sum,$(common) flow/common/pdn.tcl flow/%/pdn.tcl)
	$(call stage,$*,pdn)

build/%/3_place.odb: build/%/3_pdn.odb $(call sum,$(common) flow/common/place.tcl flow/common/scan.tcl flow/common/pin_cells.tcl \
	flow/common/reset_tree.tcl flow/%/regions.tcl)
	$(call stage,$*,place)

build/%/4_cts.odb: build/%/3_place.odb $(call sum,$(common) flow/common/cts.tcl flow/common/clock_sinks.tcl)
	$(call stage,$*,cts)

build/%/5_groute.odb: build/%/4_cts.odb $(call sum,$(common) flow/common/groute.tcl flow/common/routing.tcl flow/common/antenna_cells.tcl)
	$(call stage,$*,groute)

build/%/5_route.odb: build/%/5_groute.odb $(call sum,$(common) flow/common/route.tcl flow/common/routing.tcl)
	$(call stage,$*,route)

build/%/5_eco.odb: build/%/5_route.odb $(call sum,$(common) flow/common/eco.tcl flow/common/routing.tcl)
	$(call stage,$*,eco)

build/%/final.odb: build/%/5_eco.odb $(call sum,$(common) flow/common/finish.tcl)
	$(call stage,$*,finish)

# GDS, streamed by ORFS's script from the final DEF, with the cells', macros' and partitions' GDS merged
build/%/final.gds: build/%/final.odb
	$(call orfs,$*) $(BUILD)/$*/objects/klayout.lyt
	$(call orfs,$*) do-gds-merged GDS_MERGED_FILE=$(BUILD)/$*/final.gds

# Placed timing in each mode of the sign-off configuration
modes_cscan = func_cs_on scan_shift scan_capture
modes_jojoba_dsc = func_cs_on func_cs_off scan_shift scan_capture

build/%/timing.txt: build/%/3_place.odb $(call sum,flow/common/timing.tcl signoff/%.toml)
	for mode in $(modes_$*); do $(call stage,$*,timing) MODE=$$mode; done
	cat $(foreach mode,$(modes_$*),build/$*/timing_$(mode).txt) > $@

# Partition, with its views for the top, one corner a session
synth-cscan: build/cscan/1_2_yosys.v
place-cscan: build/cscan/3_place.odb build/cscan/timing.txt
route-cscan: build/cscan/final.gds build/cscan/views/cscan.lef

build/cscan/views/cscan.lef: build/cscan/final.odb $(call sum,flow/common/views.tcl flow/common/abstract_antenna.py)
	for corner in slow typ fast; do $(call stage,cscan,views) VIEW_CORNER=$$corner; done

# Top, on the routed partition's views
synth-top: build/jojoba_dsc/1_2_yosys.v
place-top: build/jojoba_dsc/3_place.odb build/jojoba_dsc/timing.txt
route-top: build/jojoba_dsc/final.gds

# The top's stages follow the content of the partition's abstract and clock latency, so that a repair inside the
# partition that keeps its pins and latency leaves the top's layout; sign-off and flat timing read its new Liberty views
build/jojoba_dsc/2_floorplan.odb: $(call sum,build/cscan/views/cscan.lef build/cscan/views/clock_latency.txt)
$(call sum,build/cscan/views/cscan.lef build/cscan/views/clock_latency.txt): build/sums/build/cscan/views/%.md5: \
  build/cscan/views/cscan.lef FORCE
	@mkdir -p $(dir $@)
	@md5sum build/cscan/views/$* | cmp -s - $@ || md5sum build/cscan/views/$* > $@
build/jojoba_dsc/final.gds: build/cscan/final.gds

# Global route of the top, judged by its congestion before detailed routing
groute-top: build/jojoba_dsc/5_groute.odb

# Pictures of the placed levels and the top's routing congestion, cut to 32 colours to stay small
runs/%_placed.png: build/%/3_place.odb flow/common/image.tcl
	RESULTS_DIR=$(BUILD)/$* IMAGE=$(BUILD)/$*/placed.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/common/image.tcl
	magick $(BUILD)/$*/placed.png -colors 32 PNG8:$@

runs/%_congestion.png: build/%/5_groute.odb flow/common/congestion_image.tcl
	RESULTS_DIR=$(BUILD)/$* IMAGE=$(BUILD)/$*/congestion.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init \
	  flow/common/congestion_image.tcl
	magick $(BUILD)/$*/congestion.png -colors 32 PNG8:$@

runs/%_routed.png: build/%/final.odb $(call sum,flow/common/routed_image.tcl)
	RESULTS_DIR=$(BUILD)/$* IMAGE=$(BUILD)/$*/routed.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/common/routed_image.tcl
	magick $(BUILD)/$*/routed.png -colors 32 PNG8:$@

images: runs/cscan_placed.png runs/jojoba_dsc_placed.png runs/jojoba_dsc_congestion.png runs/cscan_routed.png runs/jojoba_dsc_routed.png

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

# Prove that a second build runs no stage, and that the check fails on the stamps of intermediate files
.PHONY: check-make
check-make:
	BUILD_DIR=$(BUILD)/check_make tests/cases/make_rebuild.sh
	BUILD_DIR=$(BUILD)/check_make_case tests/cases/make_rebuild.sh --case tests/cases/make_rebuild_intermediate.sed \
		--expect-fail

# Scan shift through every chain of the final netlists, and the cases that it must fail
.PHONY: scan scan-fails gatesim gatesim-fails
scan: build/cscan/final.odb build/jojoba_dsc/final.odb
	tests/scan/run.sh cscan build/cscan/final.v
	tests/scan/run.sh jojoba_dsc build/jojoba_dsc/final.v build/cscan/final.v

scan-fails: build/cscan/final.odb build/jojoba_dsc/final.odb
	tests/scan/run.sh --case scan_enable_cut cscan build/cscan/final.odb
	tests/scan/run.sh --case scan_swap_data cscan build/cscan/final.odb
	tests/scan/run.sh --case scan_reset_bypass jojoba_dsc build/jojoba_dsc/final.odb build/cscan/final.v

# Four-state reset and domain-off simulations of the final netlists, and the cases that they must fail
gatesim: build/cscan/final.odb build/jojoba_dsc/final.odb
	tests/gatesim/run.sh reset
	tests/gatesim/run.sh domain_off

gatesim-fails: build/cscan/final.odb build/jojoba_dsc/final.odb
	tests/gatesim/run.sh reset --case tests/cases/gatesim_reset_removed.txt --expect-fail
	tests/gatesim/run.sh domain_off --case tests/cases/gatesim_clamp_bypassed.txt --expect-fail
	tests/gatesim/run.sh domain_off --case tests/cases/gatesim_port_clamp_bypassed.txt --expect-fail

# Registers at the inputs of the macros that hold their contents through rst_n: the grid's at the top and the law
# table's in the partition, read from the final netlists where they exist, else the synthesized ones
macro_netlist = $(firstword $(wildcard build/$(1)/final.v) build/$(1)/1_2_yosys.v)

.PHONY: macro-inputs macro-inputs-fails
macro-inputs: $(call macro_netlist,jojoba_dsc) $(call macro_netlist,cscan)
	status=0; \
	tests/gatesim/macro_inputs.py --netlist $(call macro_netlist,jojoba_dsc) --top jojoba_dsc \
	  --master RM_IHPSG13_1P_512x64_c2_bm_bist --instances 'u_vcoord.*' --count 2 || status=1; \
	tests/gatesim/macro_inputs.py --netlist $(call macro_netlist,cscan) --top cscan \
	  --master RM_IHPSG13_1P_64x64_c2_bm_bist --instances 'u_table.*' --count 1 || status=1; \
	exit $$status

# The case's write enable takes rst_n at its register's reset pin
macro-inputs-fails:
	mkdir -p build/gatesim
	! tests/gatesim/macro_inputs.py --netlist tests/cases/macro_inputs_reset.v --top macro_case \
		--master RM_IHPSG13_1P_64x64_c2_bm_bist --instances 'u_table.*' --count 1 > build/gatesim/macro_inputs_case.log
	cat build/gatesim/macro_inputs_case.log
	grep -q "^macro inputs: register mem_write (.*, RESET_B on rst_n) reaches u_table.u_sram.u_macro/A_MEN u_table.u_sram.u_macro/A_WEN$$" \
		build/gatesim/macro_inputs_case.log
	grep -q "^MACRO INPUTS FAIL: 1 register with an asynchronous set or reset drives" build/gatesim/macro_inputs_case.log

# Own physical checks of the final layouts: flat timing, clock slew, IR maps, TopMetal2 spacing, utilization
include scripts/physical/physical.mk

# Hand-off checks: pin order, power intent and views
include scripts/handoff/handoff.mk

# Sign-off: the signoff command on the partition and then the top, then the own checks of the final layouts
# Every step runs even where one before it fails, so that one run shows every miss, and the last line lists the
# steps that failed. The top's run reads the partition's report, and the IR maps read the top's power.
.PHONY: signoff signoff-cscan signoff-top own-checks handoff
signoff-cscan: build/cscan/final.gds build/cscan/views/cscan.lef
	signoff run signoff/cscan.toml | tee build/signoff_cscan.txt

signoff-top: build/jojoba_dsc/final.gds build/cscan/final.gds build/cscan/views/cscan.lef
	signoff run signoff/jojoba_dsc.toml | tee build/signoff_jojoba_dsc.txt

# The stricter antenna deck takes over half an hour on the top's GDS, so it runs beside the other checks
own_checks_antenna = physical-antenna-strict physical-case-antenna-strict
own_checks_other = latency scan scan-fails gatesim gatesim-fails macro-inputs macro-inputs-fails physical-flat-timing physical-clock-slew physical-ir \
	physical-tm2 physical-utilization physical-grid $(filter-out $(own_checks_antenna),$(physical_cases))

.PHONY: own-checks-antenna own-checks-other
own-checks:
	rm -f build/own_checks_failed.txt
	$(MAKE) --no-print-directory -j 2 own-checks-antenna own-checks-other
	if [ -s build/own_checks_failed.txt ]; then echo "own checks failed: $$(tr '\n' ' ' < build/own_checks_failed.txt)"; exit 1; fi
	echo "own checks passed: $(words $(own_checks_antenna) $(own_checks_other)) steps"

own-checks-antenna own-checks-other: own-checks-%:
	for step in $(own_checks_$*); do \
	  $(MAKE) --no-print-directory -j 1 $$step || echo $$step >> build/own_checks_failed.txt; \
	done

signoff:
	rm -f build/signoff_failed.txt
	for step in signoff-cscan signoff-top own-checks; do \
	  $(MAKE) --no-print-directory $$step || echo $$step >> build/signoff_failed.txt; \
	done
	if [ -s build/signoff_failed.txt ]; then echo "signoff failed: $$(tr '\n' ' ' < build/signoff_failed.txt)"; exit 1; fi
	echo "signoff: every step passed or is open"

# Hand-off views for chip integration, collected in build/handoff: GDS, abstract, Liberty and SPEF by corner, netlist,
# the SDC of every mode and the power intent
handoff: build/jojoba_dsc/views/jojoba_dsc.lef build/cscan/views/cscan.lef build/jojoba_dsc/views/sdc.done \
  build/cscan/views/sdc.done
	rm -rf build/handoff
	for level in jojoba_dsc cscan; do \
	  mkdir -p build/handoff/$$level; \
	  cp build/$$level/final.gds build/$$level/final.v build/$$level/final_slow.spef build/$$level/final_typ.spef \
	    build/$$level/final_fast.spef build/$$level/views/*.lib build/$$level/views/*.sdc \
	    build/$$level/views/$$level.lef build/handoff/$$level/; \
	done
	cp constraints/jojoba_dsc.upf build/handoff/jojoba_dsc/
	ls -l build/handoff/*

build/%/views/sdc.done: build/%/final.odb $(call sum,flow/common/mode_sdc.tcl signoff/%.toml)
	for mode in $(modes_$*); do $(call stage,$*,mode_sdc) MODE=$$mode; done
	touch $@

build/jojoba_dsc/views/jojoba_dsc.lef: build/jojoba_dsc/final.gds $(call sum,flow/common/views.tcl flow/common/abstract_antenna.py)
	for corner in slow typ fast; do $(call stage,jojoba_dsc,views) VIEW_CORNER=$$corner; done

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

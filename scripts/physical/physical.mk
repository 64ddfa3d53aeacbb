# Own physical checks of the final layouts

PHYSICAL_OUT ?= build/physical
TOP_NETLIST ?= build/jojoba_dsc/final.v
PARTITION_NETLIST ?= build/cscan/final.v
TOP_SPEF ?= build/jojoba_dsc/final_CORNER.spef
PARTITION_SPEF ?= build/cscan/final_CORNER.spef
TOP_ODB ?= build/jojoba_dsc/final.odb
PARTITION_ODB ?= build/cscan/final.odb
TOP_FLOORPLAN_ODB ?= build/jojoba_dsc/2_floorplan.odb
PARTITION_FLOORPLAN_ODB ?= build/cscan/2_floorplan.odb
TOP_GDS ?= build/jojoba_dsc/final.gds
TOP_POWER ?= build/signoff/jojoba_dsc/power/instances.tsv
PARTITION_POWER ?= build/signoff/cscan/power/instances.tsv
PARTITION_VIEWS ?= build/cscan/views
PARTITION_REPORT ?= $(dir $(patsubst %/,%,$(dir $(PARTITION_POWER))))report.json
TOP_ACTIVITY ?= $(dir $(patsubst %/,%,$(dir $(TOP_POWER))))activity/activity.tcl

netlists = --top-netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST) \
	--top-spef $(TOP_SPEF) --partition-spef $(PARTITION_SPEF)
layouts = --top-odb $(TOP_ODB) --partition-odb $(PARTITION_ODB)

.PHONY: physical-checks physical-flat-timing physical-clock-slew physical-ir physical-tm2 physical-utilization physical-grid
.PHONY: physical-antenna-strict
.PHONY: physical-cases physical-case-flat-timing physical-case-clock-slew physical-case-ir physical-case-tm2
.PHONY: physical-case-utilization physical-case-grid physical-case-antenna-strict physical-case-abstract-antenna
.PHONY: physical-case-ir-window physical-sram-power physical-case-sram-power
.PHONY: physical-clock-report physical-case-clock-report layer-rc physical-case-layer-rc

physical-checks: physical-flat-timing physical-clock-slew physical-ir physical-tm2 physical-utilization physical-grid \
	physical-antenna-strict

# Setup and hold across both levels in every mode, at both corners
physical-flat-timing:
	scripts/physical/flat_timing.sh $(netlists) --out $(PHYSICAL_OUT)

# Slew at every pin of the clock tree
physical-clock-slew:
	scripts/physical/clock_slew.sh $(netlists) --out $(PHYSICAL_OUT)

# Clock tree of each level by clock, group and corner: insertion delay, skew, slew and leaf nets
# It judges no figure, and fails only where an input, a corner or a clock's sinks are missing.
physical-clock-report:
	scripts/physical/clock_report.sh cscan --odb $(PARTITION_ODB) --spef $(PARTITION_SPEF) \
		--out $(PHYSICAL_OUT)/clock_report/cscan
	scripts/physical/clock_report.sh jojoba_dsc --odb $(TOP_ODB) --spef $(TOP_SPEF) --views $(PARTITION_VIEWS) \
		--out $(PHYSICAL_OUT)/clock_report/jojoba_dsc

# Static IR drop of VDD, VDD_CS and VSS across both levels, with a map of each
physical-ir:
	scripts/physical/ir_maps.sh $(layouts) --top-power $(TOP_POWER) --partition-power $(PARTITION_POWER) \
		--out $(PHYSICAL_OUT)

# SRAM clock power from the joint states of each macro's enables, which the timer takes as independent
physical-sram-power:
	mkdir -p $(PHYSICAL_OUT)
	scripts/physical/sram_power.py --activity $(TOP_ACTIVITY) --power $(TOP_POWER) \
		--corrected $(PHYSICAL_OUT)/sram_corrected_power.tsv

# TopMetal2 spacing of wide lines in the top's GDS, which alone has TopMetal2
physical-tm2:
	scripts/physical/tm2_spacing.sh $(TOP_GDS) $(PHYSICAL_OUT)

# Manufacturing grid of the top's GDS outside the kit's macros, in place of the drc markers that the kit's
# SRAMs inside the partition draw (signoff/pending)
physical-grid:
	scripts/physical/drawing_grid.sh $(TOP_GDS) $(PHYSICAL_OUT)

# Antennas across the partition's edge in the top's GDS, by the stricter copy of the kit's deck (over half an hour)
physical-antenna-strict:
	scripts/physical/antenna_strict.sh $(TOP_GDS) $(PHYSICAL_OUT)

# Utilization over the L of each level
physical-utilization:
	scripts/physical/utilization.sh jojoba_dsc --odb $(TOP_ODB) --floorplan-odb $(TOP_FLOORPLAN_ODB) --out $(PHYSICAL_OUT)
	scripts/physical/utilization.sh cscan --odb $(PARTITION_ODB) --floorplan-odb $(PARTITION_FLOORPLAN_ODB) \
		--out $(PHYSICAL_OUT)

# Prove that each check fails on its bad case, for the reason that the case gives
physical_cases = physical-case-flat-timing physical-case-clock-slew physical-case-ir physical-case-ir-window \
	physical-case-sram-power physical-case-tm2 physical-case-utilization physical-case-grid \
	physical-case-antenna-strict physical-case-abstract-antenna physical-case-clock-report physical-case-layer-rc

physical-cases: $(physical_cases)

physical-case-flat-timing:
	mkdir -p $(PHYSICAL_OUT)/cases
	! scripts/physical/flat_timing.sh $(netlists) --modes func_cs_on --out $(PHYSICAL_OUT)/cases \
		--extra-sdc tests/cases/physical_flat_timing_uncertainty.sdc > $(PHYSICAL_OUT)/cases/flat_timing_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/flat_timing_case.log
	grep -q "^FLAT TIMING FAIL: .* worst setup -" $(PHYSICAL_OUT)/cases/flat_timing_case.log

physical-case-clock-slew:
	mkdir -p $(PHYSICAL_OUT)/cases
	! scripts/physical/clock_slew.sh $(netlists) --out $(PHYSICAL_OUT)/cases \
		--extra-sdc tests/cases/physical_clock_slew_limit.sdc > $(PHYSICAL_OUT)/cases/clock_slew_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/clock_slew_case.log
	grep -q "^clock slew: [0-9]* tree pins over their limit in scan_capture at fast" $(PHYSICAL_OUT)/cases/clock_slew_case.log

physical-case-ir:
	mkdir -p $(PHYSICAL_OUT)/cases
	! scripts/physical/ir_maps.sh $(layouts) --top-power $(TOP_POWER) --out $(PHYSICAL_OUT)/cases \
		--partition-power tests/cases/physical_ir_hot_macros.tsv --partition-report $(PARTITION_REPORT) \
		> $(PHYSICAL_OUT)/cases/ir_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/ir_case.log
	grep -q "^VDD_CS .* OVER 2%" $(PHYSICAL_OUT)/cases/ir_case.log

physical-case-ir-window:
	mkdir -p $(PHYSICAL_OUT)/cases
	! scripts/physical/ir_maps.sh $(layouts) --top-power $(TOP_POWER) --partition-power $(PARTITION_POWER) \
		--top-report tests/cases/physical_ir_whole_run.json --out $(PHYSICAL_OUT)/cases \
		> $(PHYSICAL_OUT)/cases/ir_window_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/ir_window_case.log
	grep -q "^IR DROP FAIL: .* over the whole workload run, not its sustained window" \
		$(PHYSICAL_OUT)/cases/ir_window_case.log

physical-case-sram-power:
	mkdir -p $(PHYSICAL_OUT)/cases
	! scripts/physical/sram_power.py --activity tests/cases/physical_sram_enables_apart.tcl \
		--power tests/cases/physical_ir_hot_macros.tsv > $(PHYSICAL_OUT)/cases/sram_power_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/sram_power_case.log
	grep -q "^SRAM POWER FAIL: u_lines.g_line\[0\].u_sram.u_macro: A_MEN high 0.1000 of the time is not" \
		$(PHYSICAL_OUT)/cases/sram_power_case.log

physical-case-clock-report:
	mkdir -p $(PHYSICAL_OUT)/cases
	! scripts/physical/clock_report.sh cscan --odb $(PARTITION_ODB) --spef $(PARTITION_SPEF) \
		--extra-sdc tests/cases/physical_clock_report_idle_clock.sdc --out $(PHYSICAL_OUT)/cases/clock_report \
		> $(PHYSICAL_OUT)/cases/clock_report_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/clock_report_case.log
	grep -q "clock idle reaches no register, macro or partition clock pin" $(PHYSICAL_OUT)/cases/clock_report_case.log
	grep -q "^CLOCK REPORT FAIL: 3 of 3 corners failed" $(PHYSICAL_OUT)/cases/clock_report_case.log

physical-case-tm2:
	mkdir -p $(PHYSICAL_OUT)/cases
	! scripts/physical/tm2_spacing.sh tests/cases/physical_tm2_close_lines.txt $(PHYSICAL_OUT)/cases \
		> $(PHYSICAL_OUT)/cases/tm2_spacing_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/tm2_spacing_case.log
	grep -q "^TM2 SPACING FAIL: 1 place where" $(PHYSICAL_OUT)/cases/tm2_spacing_case.log

physical-case-utilization:
	mkdir -p $(PHYSICAL_OUT)/cases
	! scripts/physical/utilization.sh jojoba_dsc --odb $(TOP_ODB) --floorplan-odb $(TOP_FLOORPLAN_ODB) \
		--case tests/cases/physical_utilization_notch.tcl --out $(PHYSICAL_OUT)/cases \
		> $(PHYSICAL_OUT)/cases/utilization_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/utilization_case.log
	grep -q "which failed as expected" $(PHYSICAL_OUT)/cases/utilization_case.log

physical-case-grid:
	mkdir -p $(PHYSICAL_OUT)/cases
	! scripts/physical/drawing_grid.sh tests/cases/physical_grid_offset.txt $(PHYSICAL_OUT)/cases \
		> $(PHYSICAL_OUT)/cases/drawing_grid_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/drawing_grid_case.log
	grep -q "^DRAWING GRID FAIL: 2 shapes or placements off" $(PHYSICAL_OUT)/cases/drawing_grid_case.log

physical-case-antenna-strict:
	mkdir -p $(PHYSICAL_OUT)/cases
	! scripts/physical/antenna_strict.sh tests/cases/physical_antenna_long_wire.txt $(PHYSICAL_OUT)/cases \
		> $(PHYSICAL_OUT)/cases/antenna_strict_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/antenna_strict_case.log
	grep -q "^antenna strict: 1 gate with a metal ratio from 200 to 220, which may stand" \
		$(PHYSICAL_OUT)/cases/antenna_strict_case.log
	grep -q "^ANTENNA STRICT FAIL: 1 gate over the allowance" $(PHYSICAL_OUT)/cases/antenna_strict_case.log

# The abstract's antenna values are written on a copy, since the script rewrites the abstract in place
physical-case-abstract-antenna:
	mkdir -p $(PHYSICAL_OUT)/cases
	cp tests/cases/abstract_antenna_no_pins.lef $(PHYSICAL_OUT)/cases/abstract_antenna_no_pins.lef
	! openroad -python -exit flow/common/abstract_antenna.py --odb $(PARTITION_ODB) \
		--lef $(PHYSICAL_OUT)/cases/abstract_antenna_no_pins.lef > $(PHYSICAL_OUT)/cases/abstract_antenna_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/abstract_antenna_case.log
	grep -q "^ABSTRACT ANTENNA FAIL: .* has no pin in MACRO cscan" $(PHYSICAL_OUT)/cases/abstract_antenna_case.log

# Fit the routing layers' wire RC to a routed top's extraction, for the flow's estimates
# flow/common/layer_rc.tcl is committed; run this on a routed top and name its run to write it again.
LAYER_RC_RUN ?= top-r23
LAYER_RC_DEF ?= build/jojoba_dsc/6_final.def
LAYER_RC_SPEF ?= build/jojoba_dsc/eco.spef
layer-rc:
	scripts/physical/fit_layer_rc.py --def $(LAYER_RC_DEF) --spef $(LAYER_RC_SPEF) --run $(LAYER_RC_RUN) \
		--out flow/common/layer_rc.tcl

# The fit stops on a SPEF whose capacitance is not in picofarad
physical-case-layer-rc:
	mkdir -p $(PHYSICAL_OUT)/cases
	! scripts/physical/fit_layer_rc.py --def $(LAYER_RC_DEF) --spef tests/cases/layer_rc_femtofarad.spef \
		--run case --out $(PHYSICAL_OUT)/cases/layer_rc.tcl > $(PHYSICAL_OUT)/cases/layer_rc_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/layer_rc_case.log
	grep -q "^fit_layer_rc: .* is not in pF" $(PHYSICAL_OUT)/cases/layer_rc_case.log

# Own physical checks of the final layouts

PHYSICAL_OUT ?= build/physical
TOP_NETLIST ?= build/jojoba_dsc/final.v
PARTITION_NETLIST ?= build/cscan/final.v
TOP_SPEF ?= build/jojoba_dsc/final.spef
PARTITION_SPEF ?= build/cscan/final.spef
TOP_ODB ?= build/jojoba_dsc/final.odb
PARTITION_ODB ?= build/cscan/final.odb
TOP_FLOORPLAN_ODB ?= build/jojoba_dsc/2_floorplan.odb
PARTITION_FLOORPLAN_ODB ?= build/cscan/2_floorplan.odb
TOP_GDS ?= build/jojoba_dsc/final.gds
TOP_POWER ?= build/signoff/jojoba_dsc/power/instances.tsv
PARTITION_POWER ?= build/signoff/cscan/power/instances.tsv

netlists = --top-netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST) \
	--top-spef $(TOP_SPEF) --partition-spef $(PARTITION_SPEF)
layouts = --top-odb $(TOP_ODB) --partition-odb $(PARTITION_ODB)

.PHONY: physical-checks physical-flat-timing physical-clock-slew physical-ir physical-tm2 physical-utilization physical-grid
.PHONY: physical-cases physical-case-flat-timing physical-case-clock-slew physical-case-ir physical-case-tm2
.PHONY: physical-case-utilization physical-case-grid

physical-checks: physical-flat-timing physical-clock-slew physical-ir physical-tm2 physical-utilization physical-grid

# Setup and hold across both levels in every mode, at both corners
physical-flat-timing:
	scripts/physical/flat_timing.sh $(netlists) --out $(PHYSICAL_OUT)

# Slew at every pin of the clock tree
physical-clock-slew:
	scripts/physical/clock_slew.sh $(netlists) --out $(PHYSICAL_OUT)

# Static IR drop of VDD, VDD_CS and VSS across both levels, with a map of each
physical-ir:
	scripts/physical/ir_maps.sh $(layouts) --top-power $(TOP_POWER) --partition-power $(PARTITION_POWER) \
		--out $(PHYSICAL_OUT)

# TopMetal2 spacing of wide lines in the top's GDS, which alone has TopMetal2
physical-tm2:
	scripts/physical/tm2_spacing.sh $(TOP_GDS) $(PHYSICAL_OUT)

# Manufacturing grid of the top's GDS outside the kit's macros, in place of the drc markers that the kit's
# SRAMs inside the partition draw (signoff/pending)
physical-grid:
	scripts/physical/drawing_grid.sh $(TOP_GDS) $(PHYSICAL_OUT)

# Utilization over the L of each level
physical-utilization:
	scripts/physical/utilization.sh jojoba_dsc --odb $(TOP_ODB) --floorplan-odb $(TOP_FLOORPLAN_ODB) --out $(PHYSICAL_OUT)
	scripts/physical/utilization.sh cscan --odb $(PARTITION_ODB) --floorplan-odb $(PARTITION_FLOORPLAN_ODB) \
		--out $(PHYSICAL_OUT)

# Prove that each check fails on its bad case, for the reason that the case gives
physical-cases: physical-case-flat-timing physical-case-clock-slew physical-case-ir physical-case-tm2 \
	physical-case-utilization physical-case-grid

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
		--partition-power tests/cases/physical_ir_hot_macros.tsv > $(PHYSICAL_OUT)/cases/ir_case.log 2>&1
	cat $(PHYSICAL_OUT)/cases/ir_case.log
	grep -q "^VDD_CS .* OVER 2%" $(PHYSICAL_OUT)/cases/ir_case.log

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

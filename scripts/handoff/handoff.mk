# Hand-off checks: pin order, power intent and views

HANDOFF_CHECKS ?= build/handoff_checks
HANDOFF_TOP_ODB ?= build/jojoba_dsc/final.odb
HANDOFF_PARTITION_ODB ?= build/cscan/final.odb
HANDOFF_TOP_NETLIST ?= build/jojoba_dsc/final.v
HANDOFF_PARTITION_NETLIST ?= build/cscan/final.v
HANDOFF_TOP_GDS ?= build/jojoba_dsc/final.gds
HANDOFF_PARTITION_GDS ?= build/cscan/final.gds
HANDOFF_TOP_VIEWS ?= build/jojoba_dsc/views
HANDOFF_PARTITION_VIEWS ?= build/cscan/views
PIN_ORDER_RUN ?=

upf_layouts = --top-netlist $(HANDOFF_TOP_NETLIST) --partition-netlist $(HANDOFF_PARTITION_NETLIST) \
	--top-odb $(HANDOFF_TOP_ODB) --partition-odb $(HANDOFF_PARTITION_ODB)

.PHONY: pin-order pin-order-fails upf-check upf-check-fails views-check views-check-cscan views-check-top
.PHONY: views-check-fails handoff-checks handoff-cases

# Write doc/pin_order.rst from the top's final layout, naming its run as in PIN_ORDER_RUN=top-r18
pin-order: $(HANDOFF_TOP_ODB)
	scripts/handoff/pin_order.sh --odb $(HANDOFF_TOP_ODB) --run "$(PIN_ORDER_RUN)" --out doc/pin_order.rst

# Prove that the pin check fails on pins moved off their edges
pin-order-fails: $(HANDOFF_TOP_ODB)
	mkdir -p $(HANDOFF_CHECKS)
	! scripts/handoff/pin_order.sh --odb $(HANDOFF_TOP_ODB) --case tests/cases/pin_order_moved_pins.tcl \
		--out $(HANDOFF_CHECKS)/pin_order_case.rst > $(HANDOFF_CHECKS)/pin_order_case.log 2>&1
	cat $(HANDOFF_CHECKS)/pin_order_case.log
	grep -q "which failed as expected" $(HANDOFF_CHECKS)/pin_order_case.log

# Check the UPF against both final netlists and layouts
upf-check: $(HANDOFF_TOP_ODB) $(HANDOFF_PARTITION_ODB)
	scripts/handoff/upf_check.sh $(upf_layouts)

# Prove that the UPF check fails on a wrong control, a bypassed clamp and a cell over the partition
upf-check-fails: $(HANDOFF_TOP_ODB) $(HANDOFF_PARTITION_ODB)
	mkdir -p $(HANDOFF_CHECKS)
	! scripts/handoff/upf_check.sh $(upf_layouts) --case tests/cases/upf_wrong_control.txt \
		> $(HANDOFF_CHECKS)/upf_wrong_control.log 2>&1
	cat $(HANDOFF_CHECKS)/upf_wrong_control.log
	grep -q "which failed as expected" $(HANDOFF_CHECKS)/upf_wrong_control.log
	! scripts/handoff/upf_check.sh $(upf_layouts) --case tests/cases/upf_clamp_bypassed.txt \
		> $(HANDOFF_CHECKS)/upf_clamp_bypassed.log 2>&1
	cat $(HANDOFF_CHECKS)/upf_clamp_bypassed.log
	grep -q "which failed as expected" $(HANDOFF_CHECKS)/upf_clamp_bypassed.log
	! scripts/handoff/upf_check.sh $(upf_layouts) --case tests/cases/upf_cell_in_partition.txt \
		> $(HANDOFF_CHECKS)/upf_cell_in_partition.log 2>&1
	cat $(HANDOFF_CHECKS)/upf_cell_in_partition.log
	grep -q "which failed as expected" $(HANDOFF_CHECKS)/upf_cell_in_partition.log

# Check each level's abstract and Liberty views against its GDS and port budgets
views-check: views-check-cscan views-check-top

views-check-cscan: $(HANDOFF_PARTITION_VIEWS)/cscan.lef $(HANDOFF_PARTITION_GDS)
	scripts/handoff/views_check.sh cscan --views $(HANDOFF_PARTITION_VIEWS) --gds $(HANDOFF_PARTITION_GDS) \
		--out $(HANDOFF_CHECKS)

views-check-top: $(HANDOFF_TOP_VIEWS)/jojoba_dsc.lef $(HANDOFF_TOP_GDS)
	scripts/handoff/views_check.sh jojoba_dsc --views $(HANDOFF_TOP_VIEWS) --gds $(HANDOFF_TOP_GDS) \
		--out $(HANDOFF_CHECKS)

# Prove that the views check fails on a moved pin, a missing obstruction and a budget that the view can't meet
views-check-fails: $(HANDOFF_PARTITION_VIEWS)/cscan.lef $(HANDOFF_PARTITION_GDS)
	mkdir -p $(HANDOFF_CHECKS)
	! scripts/handoff/views_check.sh cscan --views $(HANDOFF_PARTITION_VIEWS) --gds $(HANDOFF_PARTITION_GDS) \
		--case tests/cases/views_bad_abstract.txt --out $(HANDOFF_CHECKS) > $(HANDOFF_CHECKS)/views_case.log 2>&1
	cat $(HANDOFF_CHECKS)/views_case.log
	grep -q "which failed as expected" $(HANDOFF_CHECKS)/views_case.log

handoff-checks: pin-order upf-check views-check

handoff-cases: pin-order-fails upf-check-fails views-check-fails

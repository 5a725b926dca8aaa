# LAYOUT CHECKS
# Targets that sign-off does not measure, held on the routed layout and its stage reports.
SLOT_DISTANCE_LIMIT = 10
CLOCK_PORTS = clk_core pclk
# The clock check takes its tree limits and lead windows from the flow settings.
CLOCK_SETTINGS ?= flow/settings.mk
# Least share of registers behind a clock gate, in percent (Sunbird-RIC specification, Clock gating)
GATED_SHARE_MIN = 90

.PHONY: layout-checks slot-report check-final check-clock check-clock-fails area-table clock-tree-table

layout-checks: slot-report check-final check-clock

slot-report: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/slot_report.py --slots $(FLOW_DIR)/reports/bitslice_slots.tsv --def $(FLOW_DIR)/final.def \
	  --out $(FLOW_DIR)/reports/slot_report.txt --limit $(SLOT_DISTANCE_LIMIT) --units $(BITSLICE_UNITS) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --liberty $(SLOW_LIB_FILES)

check-final: $(FLOW_DIR)/final.def $(FLOW_DIR)/1_floorplan.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk --start-def $(FLOW_DIR)/1_floorplan.def \
	  --def $(FLOW_DIR)/final.def --stage routed

# One pattern rule writes both corners' reports, and naming both here would run it twice.
CLOCK_CHECK = $(PYTHON) scripts/check_clock.py --settings $(CLOCK_SETTINGS) --clocks $(CLOCK_PORTS) \
              --gated-share-min $(GATED_SHARE_MIN)

check-clock: $(FLOW_DIR)/final.def $(FLOW_DIR)/reports/final_slow.rpt
	$(CLOCK_CHECK) --def $(FLOW_DIR)/final.def --slow $(FLOW_DIR)/reports/final_slow.rpt \
	  --fast $(FLOW_DIR)/reports/final_fast.rpt

# CLOCK CHECK ON DOCTORED INPUTS
# The check must fail on a copy of the layout with one tree net a load past its limit, on a slow report with one
# tree net's slew 1 ps past its limit, and on one with a memory port's launch lead 1 ps under its window. Each run
# must exit 1 and print the failure that the doctored input asks for.
CLOCK_FAILS_DIR = $(FLOW_DIR)/clock_check_fails
CLOCK_DOCTOR = $(PYTHON) scripts/clock_check_doctor.py --settings $(CLOCK_SETTINGS)

define clock_check_fails
	$(CLOCK_CHECK) $(2) > $(CLOCK_FAILS_DIR)/$(1).log; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -Eq -f $(CLOCK_FAILS_DIR)/$(1).expect $(CLOCK_FAILS_DIR)/$(1).log; then \
	  echo "check-clock-fails: $(1) gave exit $$status without a line matching $$(cat $(CLOCK_FAILS_DIR)/$(1).expect)"; \
	  exit 1; \
	fi; \
	echo "check-clock-fails: $(1) failed as expected"; \
	grep -E -f $(CLOCK_FAILS_DIR)/$(1).expect $(CLOCK_FAILS_DIR)/$(1).log
endef

check-clock-fails: $(FLOW_DIR)/final.def $(FLOW_DIR)/reports/final_slow.rpt
	rm -rf $(CLOCK_FAILS_DIR)
	mkdir -p $(CLOCK_FAILS_DIR)
	$(CLOCK_DOCTOR) loads --in $(FLOW_DIR)/final.def --out $(CLOCK_FAILS_DIR)/loads.def \
	  --expect $(CLOCK_FAILS_DIR)/loads.expect
	$(CLOCK_DOCTOR) slew --in $(FLOW_DIR)/reports/final_slow.rpt --out $(CLOCK_FAILS_DIR)/slew_slow.rpt \
	  --expect $(CLOCK_FAILS_DIR)/slew.expect
	$(CLOCK_DOCTOR) lead --in $(FLOW_DIR)/reports/final_slow.rpt --out $(CLOCK_FAILS_DIR)/lead_slow.rpt \
	  --expect $(CLOCK_FAILS_DIR)/lead.expect
	$(call clock_check_fails,loads,--def $(CLOCK_FAILS_DIR)/loads.def --slow $(FLOW_DIR)/reports/final_slow.rpt \
	  --fast $(FLOW_DIR)/reports/final_fast.rpt)
	$(call clock_check_fails,slew,--def $(FLOW_DIR)/final.def --slow $(CLOCK_FAILS_DIR)/slew_slow.rpt \
	  --fast $(FLOW_DIR)/reports/final_fast.rpt)
	$(call clock_check_fails,lead,--def $(FLOW_DIR)/final.def --slow $(CLOCK_FAILS_DIR)/lead_slow.rpt \
	  --fast $(FLOW_DIR)/reports/final_fast.rpt)

# AREA TABLE
# Area of every unit of the synthesized netlist, split into registers, clock gates and logic, beside the area of
# the routed layout's cells, with the starting utilization that the floorplan check holds.
AREA_LEFS = $(SC_LEF) $(MACRO_LEFS)

area-table: $(NETLIST) $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/final.def
	$(PYTHON) scripts/area_table.py --netlist $(NETLIST) --layout-netlist $(FLOW_DIR)/final.v --lef $(AREA_LEFS) \
	  --settings flow/settings.mk --floorplan-def $(FLOW_DIR)/1_floorplan.def --out $(FLOW_DIR)/reports/area_table.txt

# CLOCK TREE TABLE
# The clock trees of a routed layout by level from the port, with the power of each level in a workload and an
# idle sign-off run of that layout. The trees' power must sum to the workload run's clock_power_mw within 1%.
CLOCK_TREE_GRADE ?= 160
CLOCK_TREE_DEF ?= $(FLOW_DIR)/final.def
CLOCK_TREE_RUN ?= build/signoff/$(SIGNOFF_NAME_$(CLOCK_TREE_GRADE))
CLOCK_TREE_IDLE_RUN ?= build/signoff/power_idle_$(CLOCK_TREE_GRADE)
CLOCK_TREE_SPEF ?= $(CLOCK_TREE_RUN)/parasitics/typ_1p20V_25C.spef

clock-tree-table: $(CLOCK_TREE_DEF)
	$(PYTHON) scripts/clock_tree_table.py --settings flow/settings.mk --def $(CLOCK_TREE_DEF) --run $(CLOCK_TREE_RUN) \
	  $(if $(CLOCK_TREE_IDLE_RUN),--idle-run $(CLOCK_TREE_IDLE_RUN)) $(if $(CLOCK_TREE_SPEF),--spef $(CLOCK_TREE_SPEF))

# LAYOUT CHECKS
# Targets that sign-off does not measure, held on the routed layout and its stage reports.
SLOT_DISTANCE_LIMIT = 10
CLOCK_FANOUT_LIMIT = 8
CLOCK_PORTS = clk_core pclk
# Least share of registers behind a clock gate, in percent (Sunbird-RIC specification, Clock gating)
GATED_SHARE_MIN = 90

.PHONY: layout-checks slot-report check-final check-clock area-table clock-tree-table

layout-checks: slot-report check-final check-clock

slot-report: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/slot_report.py --slots $(FLOW_DIR)/reports/bitslice_slots.tsv --def $(FLOW_DIR)/final.def \
	  --out $(FLOW_DIR)/reports/slot_report.txt --limit $(SLOT_DISTANCE_LIMIT) --units $(BITSLICE_UNITS) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --liberty $(SLOW_LIB_FILES)

check-final: $(FLOW_DIR)/final.def $(FLOW_DIR)/1_floorplan.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk --start-def $(FLOW_DIR)/1_floorplan.def \
	  --def $(FLOW_DIR)/final.def --stage routed

# One pattern rule writes both corners' reports, and naming both here would run it twice.
check-clock: $(FLOW_DIR)/final.def $(FLOW_DIR)/reports/final_slow.rpt
	$(PYTHON) scripts/check_clock.py --settings flow/settings.mk --def $(FLOW_DIR)/final.def \
	  --clocks $(CLOCK_PORTS) --fanout $(CLOCK_FANOUT_LIMIT) \
	  --slow $(FLOW_DIR)/reports/final_slow.rpt --fast $(FLOW_DIR)/reports/final_fast.rpt \
	  --gated-share-min $(GATED_SHARE_MIN)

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

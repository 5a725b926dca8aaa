FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_ROOT)/flow/settings.mk
include $(FLOW_ROOT)/tools/layout.mk

OPENROAD ?= openroad -exit -no_init -no_splash -threads 4
PYTHON ?= python3

# The SDC of a mode sources common files beside it, which count as its content too.
SDC_INPUTS = $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))

# STAMPS
# A stage runs again only when the content of its inputs or the values of its settings change. Each stamp holds
# their hash and is rewritten only when that hash changes, so file dates alone never start a stage.
section_settings = $(shell awk '/^# [A-Z][A-Z ]*$$/{section = $$2} section == "$(1)" && $$1 == "export" {print $$2}' \
                     $(FLOW_ROOT)/flow/settings.mk)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach v,$(1),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $(1)"
	@cd $(FLOW_ROOT) && start=$$(date +%s) && \
	  if ! $(2) $(3) > $(FLOW_DIR)/logs/$(1).log 2>&1; then tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; fi && \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/runtime.txt
endef

.PHONY: FORCE pin-table flow-floorplan flow-scan flow-grid flow-place flow-report check-floorplan
FORCE:

# PIN TABLE
# The pins stand where the abstract of release 1.0 has them. views/release-1.0/ holds a copy of that LEF, so that
# the table can be made again without the history.
RELEASE_LEF = views/release-1.0/$(DESIGN_NAME).lef
RELEASE_VIEW = 06eb520:views/$(DESIGN_NAME).lef

pin-table:
	$(PYTHON) scripts/pin_table.py --lef $(RELEASE_LEF) --release $(RELEASE_VIEW) --design $(DESIGN_NAME) --out $(PIN_TABLE)

# FLOORPLAN
$(FLOW_DIR)/stamps/floorplan: $(NETLIST) $(SDC_INPUTS) $(PIN_TABLE) flow/floorplan.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,FLOORPLAN) SCAN_TWINS)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/stamps/floorplan
	$(call run_stage,1_floorplan,$(PNR),flow/floorplan.tcl)

$(FLOW_DIR)/1_floorplan.def: $(FLOW_DIR)/1_floorplan.odb ;

flow-floorplan: $(FLOW_DIR)/1_floorplan.odb

# SCAN
$(FLOW_DIR)/stamps/scan: $(FLOW_DIR)/1_floorplan.odb flow/scan.tcl flow/buffer_tree.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,SCAN))

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/stamps/scan
	$(call run_stage,2_scan,$(PNR),flow/scan.tcl)

$(FLOW_DIR)/2_scan.def: $(FLOW_DIR)/2_scan.odb ;

flow-scan: $(FLOW_DIR)/2_scan.odb

# POWER GRID
$(FLOW_DIR)/stamps/power_grid: $(FLOW_DIR)/2_scan.odb flow/power_grid.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,POWER))

$(FLOW_DIR)/3_power_grid.odb: $(FLOW_DIR)/stamps/power_grid
	$(call run_stage,3_power_grid,$(PNR),flow/power_grid.tcl)

$(FLOW_DIR)/3_power_grid.def: $(FLOW_DIR)/3_power_grid.odb ;

flow-grid: $(FLOW_DIR)/3_power_grid.odb

# PLACE
$(FLOW_DIR)/stamps/place: $(FLOW_DIR)/3_power_grid.odb $(SDC_INPUTS) flow/place.tcl flow/bitslice.tcl flow/spares.tcl \
                          flow/buffer_tree.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,PLACE))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/stamps/place
	$(call run_stage,4_place,$(PNR),flow/place.tcl)

$(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.v: $(FLOW_DIR)/4_place.odb ;

flow-place: $(FLOW_DIR)/4_place.odb

# REPORT
$(FLOW_DIR)/stamps/report_placed: $(FLOW_DIR)/4_place.odb $(SDC_INPUTS) flow/report_placed.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,REPORT))

$(FLOW_DIR)/reports/placed_timing.rpt: $(FLOW_DIR)/stamps/report_placed
	$(call run_stage,report_placed,QT_QPA_PLATFORM=offscreen $(OPENROAD),flow/report_placed.tcl)

flow-report: $(FLOW_DIR)/reports/placed_timing.rpt

# CHECK
check-floorplan: $(FLOW_DIR)/4_place.def $(FLOW_DIR)/1_floorplan.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk --start-def $(FLOW_DIR)/1_floorplan.def \
	  --def $(FLOW_DIR)/4_place.def --stage placed

# CLOCK TREE
$(FLOW_DIR)/stamps/cts: $(FLOW_DIR)/4_place.odb $(SDC_INPUTS) flow/cts.tcl flow/buffer_tree.tcl flow/spare_hold.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,CTS) TEST_TREES TEST_TREE_BUFFERS \
	  TEST_TREE_FANOUT TEST_TREE_REACH)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/stamps/cts
	$(call run_stage,5_cts,$(PNR),flow/cts.tcl)

$(FLOW_DIR)/5_cts.def $(FLOW_DIR)/5_cts.v: $(FLOW_DIR)/5_cts.odb ;

flow-cts: $(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/reports/5_cts_slow.rpt

# GLOBAL ROUTE
$(FLOW_DIR)/stamps/global_route: $(FLOW_DIR)/5_cts.odb $(SDC_INPUTS) flow/global_route.tcl flow/spare_hold.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) FAST_LIB_FILES HOLD_SLACK_MARGIN MEMORY_HOLD_UNCERTAINTY RCX_RULES \
	  $(call section_settings,ROUTE))

$(FLOW_DIR)/6_global_route.odb: $(FLOW_DIR)/stamps/global_route
	$(call run_stage,6_global_route,$(PNR),flow/global_route.tcl)

$(FLOW_DIR)/6_global_route.def: $(FLOW_DIR)/6_global_route.odb ;

flow-global-route: $(FLOW_DIR)/6_global_route.odb $(FLOW_DIR)/reports/6_global_route_slow.rpt \
                   $(FLOW_DIR)/reports/global_route.png

# DETAILED ROUTE
# Detailed routing runs on more threads than the other stages.
$(FLOW_DIR)/stamps/detail_route: $(FLOW_DIR)/6_global_route.odb $(SDC_INPUTS) flow/detail_route.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) FAST_LIB_FILES RCX_RULES $(call section_settings,ROUTE))

$(FLOW_DIR)/7_detail_route.odb: private TOOL_THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/7_detail_route.odb: $(FLOW_DIR)/stamps/detail_route
	$(call run_stage,7_detail_route,$(PNR),flow/detail_route.tcl)

$(FLOW_DIR)/7_detail_route.def: $(FLOW_DIR)/7_detail_route.odb ;

flow-detail-route: $(FLOW_DIR)/7_detail_route.odb

# ANTENNAS AS SIGN-OFF CHECKS THEM
# OpenROAD checks the detailed routes from the DEF, as sign-off does; each violated pin gets a diode beside it
# and its net is routed again, and the check of the repaired DEF must find nothing.
ANTENNA_CHECK = $(FLOW_DIR)/reports/antenna
$(FLOW_DIR)/stamps/antenna: $(FLOW_DIR)/7_detail_route.odb flow/antenna_check.tcl flow/antenna_repair.tcl \
                            flow/spare_hold.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,ROUTE))

$(FLOW_DIR)/7_antenna.odb: private TOOL_THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/7_antenna.odb: $(FLOW_DIR)/stamps/antenna
	$(call run_stage,7_antenna_check,ANTENNA_DEF=$(FLOW_DIR)/7_detail_route.def ANTENNA_REPORT=$(ANTENNA_CHECK)_routed.rpt \
	  ANTENNA_PINS=$(ANTENNA_CHECK)_routed_pins.txt $(OPENROAD),flow/antenna_check.tcl)
	$(call run_stage,7_antenna,ANTENNA_PINS=$(ANTENNA_CHECK)_routed_pins.txt $(PNR),flow/antenna_repair.tcl)
	$(call run_stage,7_antenna_recheck,ANTENNA_DEF=$(FLOW_DIR)/7_antenna.def ANTENNA_REPORT=$(ANTENNA_CHECK)_repaired.rpt \
	  ANTENNA_PINS=$(ANTENNA_CHECK)_repaired_pins.txt $(OPENROAD),flow/antenna_check.tcl)
	@if [ -s $(ANTENNA_CHECK)_repaired_pins.txt ]; then \
	  echo "antennas: pins still violated after repair:"; cat $(ANTENNA_CHECK)_repaired_pins.txt; exit 1; fi
	@echo "antennas: $$(grep -c . $(ANTENNA_CHECK)_routed_pins.txt) pins repaired, none left"

$(FLOW_DIR)/7_antenna.def: $(FLOW_DIR)/7_antenna.odb ;

# FINISH
$(FLOW_DIR)/stamps/finish: $(FLOW_DIR)/7_antenna.odb flow/finish.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,FINISH))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/stamps/finish
	$(call run_stage,final,$(PNR),flow/finish.tcl)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;

# The GDS is merged by KLayout's Python module, which the kit's own scripts use too.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW_DIR)/stamps/gds: $(FLOW_DIR)/final.def flow/gds.py FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,FINISH))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/stamps/gds
	$(call run_stage,gds,$(KLAYOUT_PYTHON),flow/gds.py)

flow-finish: $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/final_slow.rpt $(FLOW_DIR)/reports/final.png

# STAGE REPORTS
# Each corner is timed in a session of its own, as sign-off times it.
REPORT_PARASITICS_5_cts = placement
REPORT_PARASITICS_6_global_route = global_routing
REPORT_PARASITICS_final = extracted

# Make would delete these stamps as intermediate files and so rerun every report.
.PRECIOUS: $(FLOW_DIR)/stamps/report_% $(FLOW_DIR)/stamps/picture_% $(FLOW_DIR)/stamps/paths_%

$(FLOW_DIR)/stamps/report_%: $(FLOW_DIR)/%.odb $(SDC_INPUTS) flow/report_stage.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) FAST_LIB_FILES MEMORY_CLOCK CTS_CLOCK_GATE RCX_RULES TEST_TREES)

$(FLOW_DIR)/reports/%_slow.rpt $(FLOW_DIR)/reports/%_fast.rpt: $(FLOW_DIR)/stamps/report_%
	$(call run_stage,report_$*_slow,REPORT_STAGE=$* REPORT_CORNER=slow REPORT_PARASITICS=$(REPORT_PARASITICS_$*) \
	  $(PNR),flow/report_stage.tcl)
	$(call run_stage,report_$*_fast,REPORT_STAGE=$* REPORT_CORNER=fast REPORT_PARASITICS=$(REPORT_PARASITICS_$*) \
	  $(PNR),flow/report_stage.tcl)

# Setup paths of the global-routed layout under a slack limit at the slow corner, by class, with the memories'
# reads and writes.
PATHS_SLACK_LIMIT ?= 0.0

$(FLOW_DIR)/stamps/paths_%: $(FLOW_DIR)/%.odb $(SDC_INPUTS) flow/report_paths.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) RCX_RULES PATHS_SLACK_LIMIT)

$(FLOW_DIR)/reports/%_slow_paths.rpt: $(FLOW_DIR)/stamps/paths_%
	$(call run_stage,paths_$*_slow,REPORT_STAGE=$* REPORT_CORNER=slow PATHS_SLACK_LIMIT=$(PATHS_SLACK_LIMIT) \
	  $(PNR),flow/report_paths.tcl)

flow-paths: $(FLOW_DIR)/reports/6_global_route_slow_paths.rpt

# Pictures come from OpenROAD, which reads the DEF.
$(FLOW_DIR)/stamps/picture_%: $(FLOW_DIR)/%.def flow/report_picture.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,REPORT) GRT_LAYER_ADJUSTMENTS)

$(FLOW_DIR)/reports/global_route.png: $(FLOW_DIR)/stamps/picture_6_global_route
	$(call run_stage,picture_global_route,PICTURE_STAGE=6_global_route QT_QPA_PLATFORM=offscreen $(OPENROAD),\
	  flow/report_picture.tcl)

$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/stamps/picture_final
	$(call run_stage,picture_final,PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD),flow/report_picture.tcl)

# The picture by unit is drawn from the routed DEF with KLayout's Python module, since OpenROAD's viewer has only
# eight highlight colours.
UNIT_PICTURE_PINS = "west:input stream" "east:output stream" "north:APB, clocks, resets and test"

$(FLOW_DIR)/stamps/picture_units: $(FLOW_DIR)/final.def scripts/unit_picture.py scripts/check_floorplan.py FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,REPORT) FILL_CELLS UNIT_PICTURE_PINS)

$(FLOW_DIR)/reports/routed_units.png: $(FLOW_DIR)/stamps/picture_units
	$(call run_stage,picture_units,$(KLAYOUT_PYTHON),scripts/unit_picture.py --settings flow/settings.mk \
	  --def $(FLOW_DIR)/final.def --out $@ --width $(UNIT_IMAGE_WIDTH) --pins $(UNIT_PICTURE_PINS))

# The memory clock's tree, drawn over the floorplan the same way
$(FLOW_DIR)/stamps/picture_clock: $(FLOW_DIR)/final.def scripts/clock_picture.py scripts/check_clock.py \
                                  scripts/check_floorplan.py FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,REPORT) MEMORY_CLOCK)

$(FLOW_DIR)/reports/clock_tree.png: $(FLOW_DIR)/stamps/picture_clock
	$(call run_stage,picture_clock,$(KLAYOUT_PYTHON),scripts/clock_picture.py --settings flow/settings.mk \
	  --def $(FLOW_DIR)/final.def --clock $(MEMORY_CLOCK) --out $@ --width $(IMAGE_WIDTH))

.PHONY: flow-cts flow-global-route flow-detail-route flow-finish flow-paths

# VIEWS
# Every view is built from the routed database. The layout views (abstract, netlists, parasitics, GDS and slot
# table) are one set; the timing models and the SDC are written for each speed grade at its clk_core period, in a
# folder of the grade's own that also holds copies of the layout views, so that each folder is whole. Each timing
# model is written in a session of its own, with only its corner's libraries loaded, from copies of the SDC
# without set_driving_cell, because the model would otherwise count the driver of the clock port into every arc.
# The router times each input of a gate alone in these sessions, as sign-off does (PNR_MODEL_SETTINGS).
VIEWS_LAYOUT_DIR = $(FLOW_DIR)/views
MODEL_SDC_DIR = $(FLOW_DIR)/timing_model_sdc
# Speed grades and their functional clk_core periods. The layout is closed at the first.
VIEW_GRADES = 160 140
VIEW_PERIOD_160 = 6.25
VIEW_PERIOD_140 = 7.1428
# The grade that check-views and check-top-timing look at, and its folder
GRADE ?= 160
VIEWS_DIR = $(FLOW_DIR)/views_$(GRADE)
# The models are characterized on the kit's Liberty that the flow optimizes with and sign-off times with, so
# that the SoC times the block as its sign-off did. The typical corner takes the files beside the slow ones:
# 1.2 V and 25 C, macros likewise.
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)
VIEW_LIBS_typical = $(subst slow_1p08V_125C,typ_1p20V_25C,$(VIEW_LIBS_slow))
VIEW_CORNERS = slow typical fast

# The layout is extracted once. The slow and fast SPEF scale the capacitance unit of that extraction, the same
# corners that sign-off times.
SPEF_CAPACITANCE_slow = 1.12
SPEF_CAPACITANCE_fast = 0.88

# Small views that are committed in a folder of the release, each with a header that names make views: the
# abstract once, and the timing models and SDC of each grade in a subfolder named by its clock in MHz.
RELEASE_VIEWS = views/release-2.3
COMMITTED_LAYOUT_VIEWS = $(DESIGN_NAME).lef
COMMITTED_GRADE_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).lib) \
                        $(DESIGN_NAME)_func.sdc $(DESIGN_NAME)_shift.sdc
VIEW_LAYOUT_HEADER = Generated by make views from the routed layout of $(DESIGN_NAME). $(RELEASE_VIEWS)/ holds the copy made by make views-commit.
view_grade_header = Generated by make views from the routed layout of $(DESIGN_NAME), at the $(1) MHz grade's clk_core period of $(VIEW_PERIOD_$(1)) ns. $(RELEASE_VIEWS)/$(1)/ holds the copy made by make views-commit.

# One grade's timing views in $(FLOW_DIR)/views_GRADE, beside copies of the layout views
define views_grade
	mkdir -p $(FLOW_DIR)/views_$(1)
	cd $(VIEWS_LAYOUT_DIR) && cp $$(ls | grep -v '^manifest\.') $(FLOW_ROOT)/$(FLOW_DIR)/views_$(1)/
	$(call run_stage,views_$(1)_slow,VIEW=timing VIEW_CORNER=slow VIEW_LIBS="$(VIEW_LIBS_slow)" \
	  VIEW_SDC=$(MODEL_SDC_DIR)/$(notdir $(SDC_FILE)) MODEL_SETTINGS=$(PNR_MODEL_SETTINGS) $(call view_env,$(1)) \
	  $(PNR),flow/views.tcl)
	$(call run_stage,views_$(1)_typical,VIEW=timing VIEW_CORNER=typical VIEW_LIBS="$(VIEW_LIBS_typical)" \
	  VIEW_SDC=$(MODEL_SDC_DIR)/$(notdir $(SDC_FILE)) MODEL_SETTINGS=$(PNR_MODEL_SETTINGS) $(call view_env,$(1)) \
	  $(PNR),flow/views.tcl)
	$(call run_stage,views_$(1)_fast,VIEW=timing VIEW_CORNER=fast VIEW_LIBS="$(VIEW_LIBS_fast)" \
	  VIEW_SDC=$(MODEL_SDC_DIR)/$(notdir $(SDC_FILE)) MODEL_SETTINGS=$(PNR_MODEL_SETTINGS) $(call view_env,$(1)) \
	  $(PNR),flow/views.tcl)
	$(call run_stage,views_$(1)_sdc_func,VIEW=sdc VIEW_MODE=func VIEW_CORNER=slow VIEW_LIBS="$(VIEW_LIBS_slow)" \
	  VIEW_SDC=flow/sunbird_ric_func.sdc $(call view_env,$(1)) $(PNR),flow/views.tcl)
	$(call run_stage,views_$(1)_sdc_shift,VIEW=sdc VIEW_MODE=shift VIEW_CORNER=slow VIEW_LIBS="$(VIEW_LIBS_slow)" \
	  VIEW_SDC=flow/sunbird_ric_shift.sdc $(call view_env,$(1)) $(PNR),flow/views.tcl)
	$(call views_manifest,$(FLOW_DIR)/views_$(1))

endef
view_env = VIEWS_DIR=$(FLOW_DIR)/views_$(1) CORE_PERIOD=$(VIEW_PERIOD_$(1)) VIEW_HEADER="$(call view_grade_header,$(1))"

define views_manifest
	cd $(1) && for file in $$(ls | grep -v '^manifest\.'); do \
	  printf '%s %12d %s\n' $$(sha256sum < $$file | cut -c1-64) $$(stat -c %s $$file) $$file; done > manifest.new
	mv $(1)/manifest.new $(1)/manifest.txt
endef

define views_recipe
	@rm -rf $(VIEWS_LAYOUT_DIR) $(FLOW_DIR)/views_* $(MODEL_SDC_DIR)
	@mkdir -p $(VIEWS_LAYOUT_DIR) $(MODEL_SDC_DIR)
	@for file in $(SDC_INPUTS); do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(MODEL_SDC_DIR)/$$(basename $$file); done
	@if grep -n set_driving_cell $(MODEL_SDC_DIR)/*.sdc; then echo "views: set_driving_cell left in the model SDC"; exit 1; fi
	$(call run_stage,views_abstract,VIEW=abstract VIEWS_DIR=$(VIEWS_LAYOUT_DIR) VIEW_HEADER="$(VIEW_LAYOUT_HEADER)" $(PNR),flow/views.tcl)
	$(call run_stage,views_netlist,VIEW=netlist VIEWS_DIR=$(VIEWS_LAYOUT_DIR) VIEW_HEADER="$(VIEW_LAYOUT_HEADER)" $(PNR),flow/views.tcl)
	$(call run_stage,views_parasitics,VIEW=parasitics VIEWS_DIR=$(VIEWS_LAYOUT_DIR) VIEW_HEADER="$(VIEW_LAYOUT_HEADER)" $(OPENROAD),flow/views.tcl)
	@grep -qx '\*C_UNIT 1 PF' $(VIEWS_LAYOUT_DIR)/$(DESIGN_NAME)_typical.spef || { echo "views: extraction not in 1 PF"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_CAPACITANCE_slow) PF/' $(VIEWS_LAYOUT_DIR)/$(DESIGN_NAME)_typical.spef \
	  > $(VIEWS_LAYOUT_DIR)/$(DESIGN_NAME)_slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_CAPACITANCE_fast) PF/' $(VIEWS_LAYOUT_DIR)/$(DESIGN_NAME)_typical.spef \
	  > $(VIEWS_LAYOUT_DIR)/$(DESIGN_NAME)_fast.spef
	cp $(FLOW_DIR)/final.v $(VIEWS_LAYOUT_DIR)/$(DESIGN_NAME).v
	cp $(FLOW_DIR)/final.def $(VIEWS_LAYOUT_DIR)/$(DESIGN_NAME).def
	cp $(FLOW_DIR)/final.gds $(VIEWS_LAYOUT_DIR)/$(DESIGN_NAME).gds
	cp flow/bitslice.tcl $(FLOW_DIR)/reports/bitslice_slots.tsv $(FLOW_DIR)/reports/slot_report.txt $(VIEWS_LAYOUT_DIR)/
	$(call views_manifest,$(VIEWS_LAYOUT_DIR))
	$(foreach grade,$(VIEW_GRADES),$(call views_grade,$(grade)))
endef

# The recipe is kept as a file of its own, so that the stamp changes when the recipe does.
$(FLOW_DIR)/stamps/views_recipe: FORCE
	$(shell mkdir -p $(@D))$(file >$@.new,$(value views_recipe)$(value views_grade)$(value views_manifest))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/reports/bitslice_slots.tsv: $(FLOW_DIR)/4_place.odb ;

# The slot report is copied as it stands, with its verdict on its last line. A report that was not written stops
# the views.
$(FLOW_DIR)/reports/slot_report.txt: $(FLOW_DIR)/final.def $(FLOW_DIR)/reports/bitslice_slots.tsv
	@rm -f $@
	$(MAKE) --no-print-directory -o $(FLOW_DIR)/final.def slot-report || test -s $@

$(FLOW_DIR)/stamps/views: $(FLOW_DIR)/stamps/views_recipe $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v \
                          $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/slot_report.txt \
                          $(SDC_INPUTS) flow/views.tcl $(PNR_MODEL_SETTINGS) flow/bitslice.tcl FORCE
	$(call stamp,$(call section_settings,COMMON) VIEW_LIBS_slow VIEW_LIBS_typical VIEW_LIBS_fast RCX_RULES FILL_CELLS \
	  SPEF_CAPACITANCE_slow SPEF_CAPACITANCE_fast VIEW_GRADES $(foreach grade,$(VIEW_GRADES),VIEW_PERIOD_$(grade)) \
	  RELEASE_VIEWS)

# Every grade's folder is written by the one recipe; the last grade's manifest closes it.
VIEWS_MANIFEST = $(FLOW_DIR)/views_$(lastword $(VIEW_GRADES))/manifest.txt

$(VIEWS_MANIFEST): $(FLOW_DIR)/stamps/views
	$(views_recipe)

views: $(VIEWS_MANIFEST)

views-commit: $(VIEWS_MANIFEST)
	mkdir -p $(foreach grade,$(VIEW_GRADES),$(RELEASE_VIEWS)/$(grade))
	cd $(VIEWS_LAYOUT_DIR) && cp $(COMMITTED_LAYOUT_VIEWS) $(FLOW_ROOT)/$(RELEASE_VIEWS)/
	for grade in $(VIEW_GRADES); do \
	  (cd $(FLOW_DIR)/views_$$grade && cp $(COMMITTED_GRADE_VIEWS) $(FLOW_ROOT)/$(RELEASE_VIEWS)/$$grade/) || exit 1; done

# Each grade's folder is checked whole; check-views-GRADE checks one.
check-views: $(foreach grade,$(VIEW_GRADES),check-views-$(grade))

$(foreach grade,$(VIEW_GRADES),check-views-$(grade)): check-views-%: $(VIEWS_MANIFEST)
	$(MAKE) --no-print-directory check-views-grade GRADE=$*

check-views-grade: $(VIEWS_MANIFEST)
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --design $(DESIGN_NAME) --tech-lef $(TECH_LEF) \
	  --release-lef $(RELEASE_LEF) --layer-map $(KLAYOUT_LAYER_MAP) --slow-libs $(VIEW_LIBS_slow) --typical-libs $(VIEW_LIBS_typical) \
	  --fast-libs $(VIEW_LIBS_fast)

# The top-level check times the block's model in a one-instance top against flat timing at each corner, with
# the committed SDC and with the copy behind the models. With SIGNOFF_RUN naming a sign-off run of the same
# layout, the flat port slacks are held to its figures too.
# A model is held to flat timing within 10 ps at every port, since its tables are interpolated. Flat timing is
# held to sign-off within 5 ps.
TOP_TIMING_TOLERANCE = 0.010
# Each clock port meets a buffer beside its pin, so the clock-port term of the committed SDC stays small.
CLOCK_PORT_TERM_LIMIT = 0.005
SIGNOFF_TIMING_TOLERANCE = 0.005

# GRADE names the grade whose views and clk_core period are timed, and SIGNOFF_RUN that grade's sign-off run.
check-top-timing: $(VIEWS_MANIFEST)
	CORE_PERIOD=$(VIEW_PERIOD_$(GRADE)) $(PYTHON) scripts/check_top_timing.py --views $(VIEWS_DIR) --design $(DESIGN_NAME) --sdc $(SDC_FILE) \
	  --model-sdc $(MODEL_SDC_DIR)/$(notdir $(SDC_FILE)) --tech-lef $(TECH_LEF) --lefs $(SC_LEF) $(MACRO_LEFS) \
	  --corner slow $(VIEW_LIBS_slow) --corner typical $(VIEW_LIBS_typical) --corner fast $(VIEW_LIBS_fast) \
	  --tolerance $(TOP_TIMING_TOLERANCE) --signoff-tolerance $(SIGNOFF_TIMING_TOLERANCE) --term-limit $(CLOCK_PORT_TERM_LIMIT) \
	  $(if $(SIGNOFF_RUN),--signoff $(SIGNOFF_RUN)) --out $(FLOW_DIR)/reports/top_timing_$(GRADE).tsv

.PHONY: views views-commit check-views check-views-grade check-top-timing $(foreach grade,$(VIEW_GRADES),check-views-$(grade))

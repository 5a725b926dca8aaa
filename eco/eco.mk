# RELEASE 1.3 ECO
# The frozen design of release 1.2 builds as it stands. Everything that the ECO changes is applied to a copy in
# build/eco/src, and the ECO script works on a copy of the routed database.
ECO_ROOT := build/eco
ECO_SRC := $(ECO_ROOT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# The copy holds the whole project, so that the make targets of the frozen design run in it on the ECO's layout.
ECO_COPIED := Makefile design.json rtl tb model flow tests scripts tools eco views
ECO_DESIGN := $(ECO_ROOT)/design.json
ECO_CONFIG := signoff/$(TOP)_eco.toml

# PATCHED COPY
# The copy is made again when the content of a patch or of a copied file changes.
$(ECO_ROOT)/stamps/sources: $(ECO_PATCHES) scripts/eco_design.py FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); find $(ECO_COPIED) -type f | sort | xargs sha256sum; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(ECO_ROOT)/stamps/sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) -B $(ECO_SRC)/model/vectors.py $(ECO_SRC)/tests/cases > $(ECO_ROOT)/vectors.log
	$(PYTHON) scripts/eco_design.py --source $(ECO_SRC) --out $@

eco-sources: $(ECO_DESIGN)

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# PATCHED BENCH
# The release 1.2 bench runs, from the copy, against the patched RTL and cases.
eco-bench: $(ECO_DESIGN)
	$(MAKE) -C $(ECO_SRC) bench BENCH_BUILD=../bench

eco-bench-sim: $(ECO_DESIGN)
	$(MAKE) -C $(ECO_SRC) bench_sim BENCH_BUILD=../bench

# PATCHED SYNTHESIS
ECO_SYNTH_DIR := $(ECO_ROOT)/synth

eco-synth: $(ECO_DESIGN)
	$(MAKE) synth RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR) SDC_FUNC=$(ECO_SRC)/flow/sunbird_ric_func.sdc \
	  SDC_FILES="$(addprefix $(ECO_SRC)/,$(SDC_FILES))"

eco-function-signoff: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco_function

.PHONY: eco-sources eco-bench eco-bench-sim eco-synth eco-function-signoff

# ECO ON THE ROUTED DATABASE
# The script reads the routed database of release 1.2 and writes the patched layout into a folder of its own.
ECO_FLOW := $(ECO_ROOT)/flow
ECO_RUN = mkdir -p $(ECO_FLOW)/logs && FLOW_DIR=$(ECO_FLOW)

$(ECO_FLOW)/stamps/eco: $(FLOW_DIR)/final.odb eco/eco.tcl eco/patch.tsv FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,ROUTE) FILL_CELLS)

$(ECO_FLOW)/final.odb: private TOOL_THREADS = $(ROUTE_THREADS)
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/stamps/eco
	@echo "eco: routing the patch"
	@$(ECO_RUN) ECO_START=$(FLOW_DIR)/final.odb ECO_TABLE=eco/patch.tsv \
	  $(PNR) eco/eco.tcl > $(ECO_FLOW)/logs/eco.log 2>&1 \
	  || { tail -30 $(ECO_FLOW)/logs/eco.log; exit 1; }
	@grep "^eco:" $(ECO_FLOW)/logs/eco.log

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb ;

$(ECO_FLOW)/stamps/gds: $(ECO_FLOW)/final.def flow/gds.py FORCE
	$(call stamp,$(call section_settings,COMMON) $(call section_settings,FINISH))

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/stamps/gds
	@$(ECO_RUN) $(KLAYOUT_PYTHON) flow/gds.py > $(ECO_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/gds.log; exit 1; }

eco-layout: $(ECO_FLOW)/final.gds

.PHONY: eco-layout

# CHECKS AND VIEWS OF THE PATCHED LAYOUT
# The frozen design's own targets run in the copy, on the ECO's folder. The layout files there are the ECO's,
# so make is told not to rebuild them, and the placement-stage files that the checks read are those of release
# 1.2, which the ECO does not change.
ECO_FLOW_PATH = $(abspath $(ECO_FLOW))
ECO_KEPT = final.odb final.def final.v final.gds 2_scan.def reports/bitslice_slots.tsv reports/scan_chains.txt
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) FLOW_DIR=$(ECO_FLOW_PATH) \
           $(foreach file,$(ECO_KEPT),-o $(ECO_FLOW_PATH)/$(file))

$(ECO_FLOW)/2_scan.def: $(FLOW_DIR)/2_scan.def
	cp $< $@

$(ECO_FLOW)/reports/%: $(FLOW_DIR)/reports/%
	cp $< $@

ECO_BASE_FILES = $(ECO_FLOW)/2_scan.def $(ECO_FLOW)/reports/bitslice_slots.tsv $(ECO_FLOW)/reports/scan_chains.txt

# The floorplan and scan checks take the patch table, so that the spares it wires count as used, and the three
# flops made from spares, which are not scan flops, as listed scan losses.
eco-checks: $(ECO_DESIGN) $(ECO_FLOW)/final.gds $(ECO_BASE_FILES)
	$(ECO_MAKE) slot-report check-clock
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk --start-def $(ECO_FLOW)/2_scan.def \
	  --def $(ECO_FLOW)/final.def --stage routed --patch eco/patch.tsv
	$(PYTHON) scripts/compare_grid.py --start $(FLOW_DIR)/final.def --final $(ECO_FLOW)/final.def
	$(ECO_MAKE) xcheck-netlist SCAN_CHECK_NETLIST=$(ECO_FLOW_PATH)/final.v
	$(MAKE) --no-print-directory scan-check SCAN_CHECK_NETLIST=$(ECO_FLOW)/final.v \
	  SCAN_CHECK_REPORT=$(ECO_FLOW)/reports/scan_chains.txt SCAN_CHECK_BUILD=$(ECO_ROOT)/scan SCAN_CHECK_PATCH=eco/patch.tsv

eco-views: $(ECO_DESIGN) $(ECO_FLOW)/final.gds $(ECO_BASE_FILES)
	$(ECO_MAKE) views

eco-check-views: eco-views
	$(ECO_MAKE) check-views

eco-views-commit: eco-views
	mkdir -p views/release-1.3
	cd $(ECO_FLOW)/views && cp $(COMMITTED_VIEWS) $(CURDIR)/views/release-1.3/

.PHONY: eco-checks eco-views eco-check-views eco-views-commit

# SPARE TABLE AND PICTURE OF THE PATCHED LAYOUT
# doc/spare_clusters.rst and doc/images/routed_units_eco.png are generated here and committed.
eco-spare-table: $(ECO_FLOW)/final.def eco/patch.tsv scripts/spare_table.py scripts/check_floorplan.py
	$(PYTHON) scripts/spare_table.py --settings flow/settings.mk --def $(ECO_FLOW)/final.def --patch eco/patch.tsv \
	  --out doc/spare_clusters.rst

$(ECO_FLOW)/reports/routed_units.png: $(ECO_FLOW)/final.def eco/patch.tsv scripts/unit_picture.py scripts/spare_table.py \
                                      scripts/check_floorplan.py
	$(KLAYOUT_PYTHON) scripts/unit_picture.py --settings flow/settings.mk --def $(ECO_FLOW)/final.def \
	  --patch eco/patch.tsv --out $@ --width $(UNIT_IMAGE_WIDTH) --pins $(UNIT_PICTURE_PINS)

eco-picture: $(ECO_FLOW)/reports/routed_units.png
	cp $< doc/images/routed_units_eco.png

.PHONY: eco-spare-table eco-picture

# SIGN-OFF OF THE PATCHED LAYOUT
ECO_EXTRA_CONFIG := signoff/$(TOP)_eco_extra.toml

eco-drc-extra: $(ECO_DESIGN) $(ECO_FLOW)/final.gds
	signoff run $(ECO_EXTRA_CONFIG) -j $(SIGNOFF_CORES) --only drc --out build/signoff/eco_drc_extra

eco-power-idle: $(ECO_DESIGN) $(ECO_FLOW)/final.gds
	signoff run $(ECO_EXTRA_CONFIG) -j $(SIGNOFF_CORES) --only power --out build/signoff/eco_power_idle

.PHONY: eco-drc-extra eco-power-idle

# The release 1.3 part of make signoff: the patched synthesis, the ECO on the rebuilt database of release 1.2,
# the project's own checks and the equivalence proof of the patched layout, its views, the sign-off run of the
# ECO's configuration, and the timing models against that run.
eco-signoff: eco-synth eco-layout eco-checks eco-check-views
	$(MAKE) -C $(ECO_SRC) bench_xcheck BENCH_BUILD=../bench
	$(MAKE) equivalence-layout LAYOUT_NETLIST=$(ECO_FLOW)/final.v SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/$(TOP)_eco
	$(ECO_MAKE) check-top-timing SIGNOFF_RUN=$(abspath build/signoff/$(TOP)_eco)

.PHONY: eco-signoff

# PATHS THROUGH THE PATCH
# The worst setup and hold path through every net of the patch, at each corner of both modes, timed on the
# parasitics that the sign-off run named by ECO_RUN extracted from the patched layout.
ECO_RUN ?= build/signoff/$(TOP)_eco
PATCH_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
PATCH_LIBS_typ_1p20V_25C = $(VIEW_LIBS_typical)
PATCH_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)

eco-patch-paths: $(ECO_FLOW)/final.odb eco/patch.tsv eco/patch_paths.tcl
	@test -d $(ECO_RUN)/parasitics || { echo "eco-patch-paths: $(ECO_RUN)/parasitics is missing"; exit 1; }
	@$(foreach mode,func shift,$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
	  echo "patch paths: $(mode) $(corner)" && \
	  ECO_DB=$(ECO_FLOW)/final.odb ECO_TABLE=eco/patch.tsv PATCH_SPEF=$(ECO_RUN)/parasitics/$(corner).spef \
	  PATCH_SDC=$(ECO_SRC)/flow/sunbird_ric_$(mode).sdc PATCH_LIBS="$(PATCH_LIBS_$(corner))" \
	  PATCH_OUT=$(ECO_FLOW)/reports/patch_paths_$(mode)_$(corner).tsv \
	  $(PNR) eco/patch_paths.tcl > $(ECO_FLOW)/logs/patch_paths_$(mode)_$(corner).log 2>&1 && \
	  grep "^patch paths:" $(ECO_FLOW)/logs/patch_paths_$(mode)_$(corner).log && )) true

.PHONY: eco-patch-paths

# RUN names the record in runs/ that the table belongs to.
eco-patch-path-table: eco-patch-paths
	@test -n "$(RUN)" || { echo "eco-patch-path-table: set RUN to the run's name"; exit 2; }
	$(PYTHON) scripts/patch_path_table.py --reports $(ECO_FLOW)/reports --run $(RUN) --out runs/$(RUN)-patch-paths.txt

.PHONY: eco-patch-path-table

# WORST PATHS OF THE ECO'S SIGN-OFF RUN
# ECO_RUN names the sign-off run's folder and RUN the record in runs/ that the excerpt belongs to.
eco-path-excerpts:
	@test -n "$(RUN)" || { echo "eco-path-excerpts: set RUN to the run's name"; exit 2; }
	$(PYTHON) scripts/path_excerpts.py --timing $(ECO_RUN)/timing --run $(RUN) --out runs/$(RUN)-paths.txt

.PHONY: eco-path-excerpts

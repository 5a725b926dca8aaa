.DEFAULT_GOAL := all

TOP := sunbird_ric
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES ?= 8

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include flow/flow.mk
include tests/scan/scan.mk
include scripts/checks.mk

.PHONY: all ci unit-tests function-signoff early-signoff placed signoff clean doc-picture spare-table path-excerpts \
        drc-extra power-idle signoff-platform-lib fold-check trial-160

all: placed

# UNIT BENCHES
unit-tests:
	tests/unit/engine/run_rom_multiplier.sh
	tests/unit/engine/run_engine.sh
	tests/unit/engine/run_gating.sh
	$(MAKE) -C tests/unit/tracker
	$(MAKE) -C tests/unit/control both
	$(MAKE) -C tests/unit/stream
	$(MAKE) -C tests/unit/memtest
	$(MAKE) model-check

# SIGN-OFF GROUPS RUN AT EVERY LANDING
function-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

early-signoff: $(FLOW_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/4_place.def --out build/signoff/early

# PLACED DESIGN
placed: flow-report check-floorplan

# WHOLE SIGN-OFF
# Rebuilds every stage to GDS and every hand-off view from the committed files, runs the project's own checks of
# what the command does not measure, then the sign-off command itself, and last holds the block's timing models to
# the port slacks of that run. It runs outside CI.
signoff: flow-finish layout-checks scan-check xcheck-netlist bench_xcheck views check-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/$(TOP)
	$(MAKE) check-top-timing SIGNOFF_RUN=build/signoff/$(TOP)

# MEASUREMENTS BESIDE SIGN-OFF
# The same routed layout, under a second configuration with the same locked limits: DRC with the kit's extra
# rules, which the sign-off configuration leaves out at this size, and power in an idle stretch.
EXTRA_CONFIG := signoff/$(TOP)_extra.toml

drc-extra: flow-finish
	signoff run $(EXTRA_CONFIG) -j $(SIGNOFF_CORES) --only drc --out build/signoff/drc_extra

power-idle: flow-finish
	signoff run $(EXTRA_CONFIG) -j $(SIGNOFF_CORES) --only power --out build/signoff/power_idle

# TIMING ON THE PLATFORM'S LIBERTY
# The same layout is timed on the platform's copy of the standard cells' Liberty (revision 0.1.3), one revision
# behind the kit's files that sign-off reads, so that a run record can give the slack on both.
signoff-platform-lib: flow-finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D cell_liberty=$(PLATFORM_DIR)/lib --only timing \
	  --out build/signoff/platform_lib

ci: unit-tests bench_periods bench_sim_periods function-signoff placed early-signoff
	$(MAKE) equivalence-layout LAYOUT_NETLIST=$(FLOW_DIR)/4_place.v

clean:
	rm -rf build/*

# PICTURES FOR THE README
# doc/images/ holds generated pictures: the placed and the routed layout of the report stages, at a small size,
# the congestion map of the global routes, and the routed layout with its cells shaded by unit.
doc-picture: $(FLOW_DIR)/reports/placed_timing.rpt $(FLOW_DIR)/reports/final.png $(FLOW_DIR)/reports/global_route.png \
             $(FLOW_DIR)/reports/routed_units.png
	mkdir -p doc/images
	cp $(FLOW_DIR)/reports/placed_small.png doc/images/placed.png
	cp $(FLOW_DIR)/reports/final_small.png doc/images/routed.png
	cp $(FLOW_DIR)/reports/global_route_congestion_small.png doc/images/congestion.png
	cp $(FLOW_DIR)/reports/routed_units.png doc/images/routed_units.png

# 160 MHZ TRIAL
# The same floorplan and flow at the 160 MHz grade's period, from synthesis to global route only, in folders of its
# own, with its setup paths by class. The paths are listed up to the flow's setup margin at the tree, so that the
# classes show what the flow had to repair and what sign-off may still find. It measures the gap that the
# 160 MHz grade must close.
TRIAL_PERIOD := 6.25
TRIAL_SLACK_LIMIT := 0.2
TRIAL_SYNTH_DIR := build/synth_160
TRIAL_FLOW_DIR := build/flow_160

trial-160:
	$(MAKE) synth CORE_PERIOD=$(TRIAL_PERIOD) SYNTH_DIR=$(TRIAL_SYNTH_DIR)
	$(MAKE) flow-global-route flow-paths CORE_PERIOD=$(TRIAL_PERIOD) SYNTH_DIR=$(TRIAL_SYNTH_DIR) \
	  FLOW_DIR=$(TRIAL_FLOW_DIR) PATHS_SLACK_LIMIT=$(TRIAL_SLACK_LIMIT)

# FOLD OF RELEASE 1.3
# Release 1.3 held its changes as patches to a copy. The commit that folded them into the source is compared file
# for file, the cases included, with the patched copy that release 1.3's own make target builds.
FOLD_RELEASE := 86151bd
FOLD_COMMIT ?= d66ef08

fold-check:
	$(PYTHON) scripts/check_fold.py --release $(FOLD_RELEASE) --fold $(FOLD_COMMIT) --work build/fold_check

# SPARE CLUSTERS
# doc/spare_clusters.rst is generated from the routed layout and committed for the integration notes.
spare-table: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/spare_table.py --settings flow/settings.mk --def $(FLOW_DIR)/final.def --out doc/spare_clusters.rst

# WORST PATHS OF THE SIGN-OFF RUN
# RUN names the run in runs/ that the excerpt belongs to.
path-excerpts:
	@test -n "$(RUN)" || { echo "path-excerpts: set RUN to the run's name"; exit 2; }
	$(PYTHON) scripts/path_excerpts.py --timing build/signoff/$(TOP)/timing --run $(RUN) --out runs/$(RUN)-paths.txt

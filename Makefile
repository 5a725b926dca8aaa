.DEFAULT_GOAL := all

TOP := sunbird_ric
SIGNOFF_CORES ?= 8
# One layout, signed off at two speed grades: each grade has its own configuration and its own run folder, named
# as the configuration names its runs.
GRADES := 160 140
SIGNOFF_CONFIG_160 := signoff/$(TOP)_160.toml
SIGNOFF_CONFIG_140 := signoff/$(TOP).toml
SIGNOFF_NAME_160 := $(TOP)-160
SIGNOFF_NAME_140 := $(TOP)
SIGNOFF_CONFIG := $(SIGNOFF_CONFIG_140)

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include flow/flow.mk
include tests/scan/scan.mk
include scripts/checks.mk

.PHONY: all ci unit-tests function-signoff early-signoff placed signoff clean doc-picture spare-table path-excerpts \
        drc-extra power-idle signoff-platform-lib fold-check $(foreach grade,$(GRADES),function-signoff-$(grade) \
        early-signoff-$(grade) signoff-$(grade) power-idle-$(grade))

all: placed

# UNIT BENCHES
unit-tests:
	tests/unit/engine/run_rom_multiplier.sh
	tests/unit/engine/run_engine.sh
	tests/unit/engine/run_gating.sh
	$(MAKE) -C tests/unit/tracker
	$(MAKE) -C tests/unit/control both
	$(MAKE) -C tests/unit/stream
	$(MAKE) -C tests/unit/memtest both
	$(MAKE) model-check

# SIGN-OFF GROUPS RUN AT EVERY LANDING
# Both grades run the lock, the design file and sign-off's bench at their own clk_core period. The RTL is one, so
# mutants and coverage run once, under the 140 MHz configuration.
FUNCTION_GROUPS_140 := lock,design,bench,mutants,coverage
FUNCTION_GROUPS_160 := lock,design,bench

function-signoff: $(foreach grade,$(GRADES),function-signoff-$(grade))

$(foreach grade,$(GRADES),function-signoff-$(grade)): function-signoff-%:
	signoff run $(SIGNOFF_CONFIG_$*) -j $(SIGNOFF_CORES) --only $(FUNCTION_GROUPS_$*) --out build/signoff/function_$*

early-signoff: $(foreach grade,$(GRADES),early-signoff-$(grade))

$(foreach grade,$(GRADES),early-signoff-$(grade)): early-signoff-%: $(FLOW_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG_$*) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/4_place.def --out build/signoff/early_$*

# PLACED DESIGN
placed: flow-report check-floorplan

# WHOLE SIGN-OFF
# Rebuilds every stage to GDS and every hand-off view from the committed files, runs the project's own checks of
# what the command does not measure, the project's Verilator bench at both periods (sign-off's bench runs the same
# binary's inputs in CI, so CI leaves it out), then the sign-off command under each grade's configuration, and
# after each holds that grade's timing models to the port slacks of its run. It runs outside CI.
signoff: flow-finish layout-checks scan-check xcheck-netlist bench_xcheck bench_periods views check-views
	for grade in $(GRADES); do $(MAKE) signoff-$$grade || exit 1; done

$(foreach grade,$(GRADES),signoff-$(grade)): signoff-%:
	signoff run $(SIGNOFF_CONFIG_$*) -j $(SIGNOFF_CORES) --out build/signoff/$(SIGNOFF_NAME_$*)
	$(MAKE) check-top-timing GRADE=$* SIGNOFF_RUN=build/signoff/$(SIGNOFF_NAME_$*)

# MEASUREMENTS BESIDE SIGN-OFF
# The same routed layout, under further configurations with the same locked limits: DRC with the kit's extra
# rules, which the sign-off configurations leave out at this size, and each grade's power in an idle stretch of
# its own bench run, held to its goal. The goals check judges the locked limits' goals too, so the idle runs also
# take the bench and placement groups, which measure their figures.
EXTRA_CONFIG := signoff/$(TOP)_extra.toml
IDLE_CONFIG_140 := $(EXTRA_CONFIG)
IDLE_CONFIG_160 := signoff/$(TOP)_160_idle.toml

drc-extra: flow-finish
	signoff run $(EXTRA_CONFIG) -j $(SIGNOFF_CORES) --only drc --out build/signoff/drc_extra

power-idle: $(foreach grade,$(GRADES),power-idle-$(grade))

$(foreach grade,$(GRADES),power-idle-$(grade)): power-idle-%: flow-finish
	signoff run $(IDLE_CONFIG_$*) -j $(SIGNOFF_CORES) --only bench,placement,power,goals --out build/signoff/power_idle_$*

# TIMING ON THE PLATFORM'S LIBERTY
# The same layout is timed on the platform's copy of the standard cells' Liberty (revision 0.1.3), one revision
# behind the kit's files that sign-off reads, so that a run record can give the slack on both.
signoff-platform-lib: flow-finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D cell_liberty=$(PLATFORM_DIR)/lib --only timing \
	  --out build/signoff/platform_lib

# The four-state simulator runs the bench at both periods; sign-off's bench runs it in Verilator at each grade's.
ci: unit-tests bench_sim_periods function-signoff placed early-signoff
	$(MAKE) equivalence-layout LAYOUT_NETLIST=$(FLOW_DIR)/4_place.v

clean:
	rm -rf build/*

# PICTURES FOR THE README
# doc/images/ holds generated pictures: the placed and the routed layout of the report stages, at a small size,
# the congestion map of the global routes, the routed layout with its cells shaded by unit, and the clk_core tree
# over the floorplan.
doc-picture: $(FLOW_DIR)/reports/placed_timing.rpt $(FLOW_DIR)/reports/final.png $(FLOW_DIR)/reports/global_route.png \
             $(FLOW_DIR)/reports/routed_units.png $(FLOW_DIR)/reports/clock_tree.png
	mkdir -p doc/images
	cp $(FLOW_DIR)/reports/placed_small.png doc/images/placed.png
	cp $(FLOW_DIR)/reports/final_small.png doc/images/routed.png
	cp $(FLOW_DIR)/reports/global_route_congestion_small.png doc/images/congestion.png
	cp $(FLOW_DIR)/reports/routed_units.png doc/images/routed_units.png
	cp $(FLOW_DIR)/reports/clock_tree.png doc/images/clock_tree.png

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
# RUN names the run in runs/ that the excerpt belongs to, and GRADE the grade whose sign-off run it is cut from.
path-excerpts:
	@test -n "$(RUN)" || { echo "path-excerpts: set RUN to the run's name"; exit 2; }
	$(PYTHON) scripts/path_excerpts.py --timing build/signoff/$(SIGNOFF_NAME_$(GRADE))/timing --run $(RUN)-$(GRADE) \
	  --out runs/$(RUN)-$(GRADE)-paths.txt

# RELEASE 1.3 ECO
# The frozen design of release 1.2 builds as it stands. Everything that the ECO changes is applied to a copy in
# build/eco/src, and the ECO script works on a copy of the routed database.
ECO_ROOT := build/eco
ECO_SRC := $(ECO_ROOT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests/cases flow design.json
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
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model flow design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) -B $(ECO_SRC)/model/vectors.py $(ECO_SRC)/tests/cases > $(ECO_ROOT)/vectors.log
	$(PYTHON) scripts/eco_design.py --source $(ECO_SRC) --out $@

eco-sources: $(ECO_DESIGN)

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# PATCHED BENCH
# The release 1.2 bench runs, from the copy, against the patched RTL and cases.
eco-bench: $(ECO_DESIGN)
	$(MAKE) -C $(ECO_SRC) -f tb/bench.mk bench BENCH_BUILD=../bench

eco-bench-sim: $(ECO_DESIGN)
	$(MAKE) -C $(ECO_SRC) -f tb/bench.mk -f ../../../tools/tools.mk bench_sim BENCH_BUILD=../bench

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

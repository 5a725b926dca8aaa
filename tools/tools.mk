# The including Makefile keeps its own default goal
default_goal_before_tools := $(.DEFAULT_GOAL)

# TOOLS
SYNTHESIS ?= gatesyn
PLACE_ROUTE ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
TOOL_THREADS ?= 4

# DESIGN
TOP ?= sunbird_ric
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
               || echo rtl/ric_pkg.sv $(filter-out rtl/ric_pkg.sv,$(sort $(wildcard rtl/*.sv))))
# The engine width defaults to the package's value. Another width synthesizes into a folder of its own.
ENGINE_WIDTH_DEFAULT := $(shell sed -n 's/.*ENGINE_WIDTH_DEFAULT *= *\([0-9]*\).*/\1/p' rtl/ric_pkg.sv)
ENGINE_WIDTH ?= $(ENGINE_WIDTH_DEFAULT)
SDC_FUNC := flow/sunbird_ric_func.sdc
SDC_SHIFT := flow/sunbird_ric_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) flow/sunbird_ric_common.sdc flow/sunbird_ric_grade.sdc

# SIMULATION
SIM_RUN ?= $(SIMULATOR) sim --threads $(TOOL_THREADS)
# Netlists run with zero-delay cell models, so their timing checks are left out.
SIM_NETLIST_OPTIONS ?= +nospecify

# SYNTHESIS
# The netlist is remade only when the content of its inputs or its settings change: the stamp holds their hash
# and is rewritten only when that hash moves, so file dates alone never start synthesis.
SYNTH_DIR ?= build/synth$(if $(filter-out $(ENGINE_WIDTH_DEFAULT),$(ENGINE_WIDTH)),_w$(ENGINE_WIDTH))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAMP := $(SYNTH_DIR)/stamp
# The clk_core period that synthesis maps at: the flow settings' SYNTH_CORE_PERIOD where they give one
SYNTH_PERIOD = $(or $(SYNTH_CORE_PERIOD),$(CORE_PERIOD))

.PHONY: synth synth-inputs
synth: $(SYNTH_NETLIST)

$(SYNTH_STAMP): $(RTL_FILES) $(SDC_FILES) tools/synthesis.tcl synth-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out synth-inputs,$^); echo '$(TOP) $(RTL_FILES) $(PDK_ROOT) ENGINE_WIDTH=$(ENGINE_WIDTH) CORE_PERIOD=$(SYNTH_PERIOD)'; $(SYNTHESIS) --version; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@mkdir -p $(SYNTH_DIR)
	@start=$$(date +%s); \
	CORE_PERIOD=$(SYNTH_PERIOD) $(SYNTHESIS) tools/synthesis.tcl top $(TOP) out $(SYNTH_DIR) sdc $(SDC_FUNC) threads $(TOOL_THREADS) \
	  parameters "ENGINE_WIDTH=$(ENGINE_WIDTH)" files "$(RTL_FILES)" > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis: $$(( $$(date +%s) - start )) s" >> $(SYNTH_DIR)/synth.log
	@grep -E "FLOW-040|PROOF-001|^synthesis:" $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The synthesized netlist is proved as it stands. The layout netlist (LAYOUT_NETLIST) carries the scan chains,
# which are compared with scan_en held at 0 and scan_out taken off both sides.
EQUIVALENCE_RUN = TOP=$(TOP) SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) THREADS=$(TOOL_THREADS) \
                  tools/equivalence/run.sh

.PHONY: equivalence equivalence-layout
equivalence: $(SYNTH_NETLIST)
	@start=$$(date +%s); \
	$(EQUIVALENCE_RUN) synth $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages -- $(RTL_FILES); \
	status=$$?; echo "equivalence synth: $$(( $$(date +%s) - start )) s"; exit $$status

# The layout netlist is proved with the stages of the synthesis that it was built from, so this target never
# runs synthesis again.
equivalence-layout:
	@test -n "$(LAYOUT_NETLIST)" || { echo "equivalence-layout: set LAYOUT_NETLIST"; exit 2; }
	@test -f "$(LAYOUT_NETLIST)" || { echo "equivalence-layout: $(LAYOUT_NETLIST) is missing"; exit 2; }
	@test -d "$(SYNTH_DIR)/stages" || { echo "equivalence-layout: $(SYNTH_DIR)/stages is missing"; exit 2; }
	@start=$$(date +%s); \
	$(EQUIVALENCE_RUN) layout $(LAYOUT_NETLIST) --stages $(SYNTH_DIR)/stages --scan -- $(RTL_FILES); \
	status=$$?; echo "equivalence layout: $$(( $$(date +%s) - start )) s"; exit $$status

.DEFAULT_GOAL := $(default_goal_before_tools)

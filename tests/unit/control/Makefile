ROOT := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl
OUT ?= $(ROOT)/build/control/unit
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL := $(addprefix $(RTL_DIR)/,ric_pkg.sv ric_sync.sv ric_reset_sync.sv ric_clock_gate.sv ric_apb_regs.sv ric_config_sync.sv \
                         ric_memory_test_control.sv ric_memory_test_sequencer.sv ric_memory_test_slice.sv)
TESTS := registers resets clock_gate status commit core_reset apb_reset random saturation bounds memtest memtest_reset
SEED ?= 1

# CLOCKS
# 7.1428 ns is the 140 MHz grade and 6.25 ns the 160 MHz grade, both with pclk at 50 MHz.
CORE_PERIOD_NS ?= 7.1428
PCLK_PERIOD_NS ?= 20
GRADES := 7.1428 6.25
RUNS := $(OUT)/core_$(CORE_PERIOD_NS)_pclk_$(PCLK_PERIOD_NS)
BOUNDS = $(shell python3 handshake_bounds.py --core $(CORE_PERIOD_NS) --pclk $(PCLK_PERIOD_NS) --plusargs)
PLUSARGS = +core_period_ns=$(CORE_PERIOD_NS) +pclk_period_ns=$(PCLK_PERIOD_NS) $(BOUNDS)

.PHONY: all both bounds shorter guard-limit four-state four-state-both
all: $(addprefix run-,$(TESTS))

# Every run at both grades, then the two demonstrations that must fail
both:
	$(foreach grade,$(GRADES),$(MAKE) all shorter guard-limit CORE_PERIOD_NS=$(grade) &&) true

bounds:
	python3 handshake_bounds.py --core $(CORE_PERIOD_NS) --pclk $(PCLK_PERIOD_NS)

four-state: $(addprefix four-state-,$(TESTS))

four-state-both:
	$(foreach grade,$(GRADES),$(MAKE) four-state CORE_PERIOD_NS=$(grade) &&) true

$(OUT)/Vcontrol_tb: control_tb.sv kit_cells.vlt $(RTL)
	mkdir -p $(OUT)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-SPECIFYIGN \
	  --Mdir $(OUT) --top-module control_tb kit_cells.vlt $(RTL) control_tb.sv \
	  -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v

run-%: $(OUT)/Vcontrol_tb
	mkdir -p $(RUNS)
	$(OUT)/Vcontrol_tb +test=$* +verilator+seed+$(SEED) $(PLUSARGS) | tee $(RUNS)/$*.log
	grep -q "^TEST PASS" $(RUNS)/$*.log

# Each bound one core period (or one cycle) shorter must fail: the worst case found by the sweep exceeds it.
shorter: $(OUT)/Vcontrol_tb
	mkdir -p $(RUNS)
	$(OUT)/Vcontrol_tb +test=worst +shorter +verilator+seed+$(SEED) $(PLUSARGS) > $(RUNS)/shorter.log
	grep -q "^TEST FAIL" $(RUNS)/shorter.log
	test $$(grep -c "exceeds the bound\|exceed the bound" $(RUNS)/shorter.log) -eq 11
	grep "exceed" $(RUNS)/shorter.log

# The guard covers the cut-off handshake up to a pclk period that the script derives. Just below it every
# start finds the APB side idle, and just above it one does not.
GUARD_LIMIT = $(shell python3 handshake_bounds.py --core $(CORE_PERIOD_NS) --guard-limit)

guard-limit: $(OUT)/Vcontrol_tb
	limit=$(GUARD_LIMIT); test -n "$$limit" && \
	below=$$(python3 -c "print(round($$limit - 0.5, 2))") && above=$$(python3 -c "print(round($$limit + 0.5, 2))") && \
	$(MAKE) run-guard PCLK_PERIOD_NS=$$below && \
	$(MAKE) guard-fails PCLK_PERIOD_NS=$$above

guard-fails: $(OUT)/Vcontrol_tb
	mkdir -p $(RUNS)
	$(OUT)/Vcontrol_tb +test=guard +verilator+seed+$(SEED) $(PLUSARGS) > $(RUNS)/guard.log
	grep -q "^TEST FAIL" $(RUNS)/guard.log
	grep -m 3 "APB side was still answering" $(RUNS)/guard.log

# SIM_RUN is the four-state simulator's compile-and-run command, from the tools make include
four-state-%: control_tb.sv $(RTL)
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set: the tools make include defines the simulator command"; exit 1; }
	mkdir -p $(RUNS)
	$(SIM_RUN) --top control_tb $(RTL) control_tb.sv -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v \
	  +test=$* $(PLUSARGS) | tee $(RUNS)/four-state-$*.log
	grep -q "^TEST PASS" $(RUNS)/four-state-$*.log

ROOT := $(abspath ../../..)
BINARY := $(ROOT)/build/memtest/unit/verilator/Vmemtest_tb
SOURCES := $(wildcard $(ROOT)/rtl/*.sv) $(ROOT)/tb/ric_bench_pkg.sv $(ROOT)/tb/ric_apb_master.sv \
           sram_fault_pkg.sv RM_IHPSG13_2P_256x32_c2_bm_bist.sv RM_IHPSG13_1P_256x32_c2_bm_bist.sv memtest_tb.sv

CASES := pass single stuck_at_0 stuck_at_1 transition_up transition_down alias_write alias_decode \
         coupling_invert coupling_force mask_dead mask_stuck two_faults inject inject_repeat run_time shift \
         shift_start test_mode abort
FAULT_CASES := stuck_at_0 stuck_at_1 transition_up transition_down alias_write alias_decode coupling_invert \
               coupling_force mask_dead mask_stuck two_faults inject inject_repeat shift

# 7.1428 ns is the 140 MHz grade and 6.25 ns the 160 MHz grade, both with pclk at 50 MHz.
PERIOD_NS ?= 7.1428
PERIODS := 7.1428 6.25
export PERIOD_NS

.PHONY: all both verilator leave-out four-state four-state-both
all: verilator leave-out

# Every case and every left-out run at both periods
both:
	$(foreach period,$(PERIODS),$(MAKE) all PERIOD_NS=$(period) &&) true

$(BINARY): $(SOURCES) kit_cells.vlt run.sh
	./run.sh build

verilator: $(BINARY)
	./run.sh verilator $(CASES)

# Every fault case again with its fault left out, and the shift case with its scan window opened one edge
# early: each must then end on TEST FAIL.
leave-out: $(BINARY)
	./run.sh leave-out $(FAULT_CASES)

# SIM_RUN is the four-state simulator's compile-and-run command, from the tools make include
four-state:
	SIM_RUN="$(SIM_RUN)" ./run.sh four-state $(CASES)

four-state-both:
	$(foreach period,$(PERIODS),$(MAKE) four-state PERIOD_NS=$(period) &&) true

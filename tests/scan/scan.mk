# LAYOUT NETLIST
# Any netlist of the flow with stitched chains can be checked (SCAN_CHECK_NETLIST=build/flow/4_place.v).
SCAN_CHECK_NETLIST ?= build/flow/final.v
SCAN_CHECK_REPORT ?= $(dir $(SCAN_CHECK_NETLIST))reports/scan_chains.txt
SCAN_CHECK_BUILD := build/scan
SCAN_CHECK_NAME = $(basename $(notdir $(SCAN_CHECK_NETLIST)))

# KIT MODELS
SCAN_CHECK_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_CHECK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_CHECK_MODELS := $(SCAN_CHECK_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    $(SCAN_CHECK_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(SCAN_CHECK_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                    $(SCAN_CHECK_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    -v $(SCAN_CHECK_CELLS)/sg13g2_stdcell.v -v $(SCAN_CHECK_CELLS)/sg13g2_udp.v

# The SRAM models take their functional view only with FUNCTIONAL defined.
SCAN_CHECK_OPTIONS := -DFUNCTIONAL $(SIM_NETLIST_OPTIONS)

.PHONY: scan-check xcheck-netlist

# SCAN SHIFT
scan-check:
	@test -n "$(SIM_RUN)" || { echo "scan-check FAIL: SIM_RUN is not set"; exit 1; }
	python3 tests/scan/run_scan.py --netlist $(SCAN_CHECK_NETLIST) --chains $(SCAN_CHECK_REPORT) \
	  --log $(SCAN_CHECK_BUILD)/scan_$(SCAN_CHECK_NAME).log \
	  --command "$(SIM_RUN) $(SCAN_CHECK_OPTIONS) --top scan_shift_tb $(SCAN_CHECK_MODELS) \
	             tests/scan/scan_shift_tb.sv"

# FOUR-STATE RESET CHECK ON THE NETLIST
# The bench of bench_xcheck (tb/bench.mk) as it stands, with the netlist in place of the RTL. It already holds
# scan_en, test_mode and scan_in at 0.
xcheck-netlist:
	@test -n "$(SIM_RUN)" || { echo "xcheck-netlist FAIL: SIM_RUN is not set"; exit 1; }
	@test -n "$(XCHECK_FILES)" || { echo "xcheck-netlist FAIL: the bench make include is not read"; exit 1; }
	@test -f "$(SCAN_CHECK_NETLIST)" || { echo "xcheck-netlist FAIL: $(SCAN_CHECK_NETLIST) is missing"; exit 1; }
	python3 tb/run_bench.py \
	  --command "$(SIM_RUN) $(SCAN_CHECK_OPTIONS) --top $(XCHECK_TOP) $(SCAN_CHECK_NETLIST) \
	             $(SCAN_CHECK_MODELS) $(XCHECK_FILES)" \
	  --runs run=xcheck --period-ns $(BENCH_PERIOD_NS) --logs $(SCAN_CHECK_BUILD)/xcheck_$(SCAN_CHECK_NAME) \
	  --pass-line "XCHECK PASS" --fail-line "XCHECK FAIL"

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/tracker/unit
RTL := $(addprefix $(ROOT)/rtl/,ric_pkg.sv ric_clock_gate.sv ric_sklansky_adder.sv ric_carry_save_adder.sv \
	ric_carry_save_tree.sv ric_track_multiplier.sv ric_reciprocal_rom.sv ric_ridge_detect.sv ric_ridge_tracker.sv)
MEMORY_RTL := $(addprefix $(ROOT)/rtl/,ric_memory_test_slice.sv ric_sram_2p.sv ric_frame_buffer.sv)
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS := $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Engine latencies of the tracker runs: the package's 75, 76 (a multiple of 4, the state step in slot
# phase 0), 77 (the state step in phase 1, so the history write moves to the prediction step), and the
# ends of the tracker's range, 57 and 106.
LATENCIES := 75 76 77 57 106

.PHONY: run model lint vectors

run: model vectors $(BUILD)/multiplier_tb $(foreach latency,$(LATENCIES),$(BUILD)/tracker_tb_$(latency))
	$(BUILD)/multiplier_tb
	for latency in $(LATENCIES); do $(BUILD)/tracker_tb_$$latency || exit 1; done

model:
	python3 check_model.py

vectors:
	mkdir -p $(BUILD)
	python3 make_vectors.py $(BUILD)

# The frame buffer runs with the kit's macro model in its functional view.
$(BUILD)/tracker_tb_%: $(RTL) $(MEMORY_RTL) tracker_tb.sv sg13g2_slgcp_1.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Werror-USERFATAL -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL \
		-I$(ROOT)/rtl -DVECTORS='"$(BUILD)"' -GLATENCY=$* \
		--top-module tracker_tb --Mdir $(BUILD)/obj_$* -o $(BUILD)/tracker_tb_$* \
		$(RTL) $(MEMORY_RTL) sg13g2_slgcp_1.sv tracker_tb.sv $(addprefix -v ,$(KIT_MODELS))

$(BUILD)/multiplier_tb: $(RTL) multiplier_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -I$(ROOT)/rtl --top-module multiplier_tb \
		--Mdir $(BUILD)/multiplier_obj -o $(BUILD)/multiplier_tb $(RTL) sg13g2_slgcp_1.sv multiplier_tb.sv

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD -I$(ROOT)/rtl --top-module ric_ridge_detect $(RTL) sg13g2_slgcp_1.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD -I$(ROOT)/rtl --top-module ric_ridge_tracker $(RTL) sg13g2_slgcp_1.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL -I$(ROOT)/rtl \
		--top-module ric_frame_buffer $(ROOT)/tests/unit/stream/kit_models.vlt $(RTL) $(MEMORY_RTL) sg13g2_slgcp_1.sv \
		$(addprefix -v ,$(KIT_MODELS))

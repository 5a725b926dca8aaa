# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# scan_en and test_mode are static within a mode, so each is held at its value for the mode
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $test_enable [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DESIGN RULES
# Slews are held to a tenth of the functional clk_core period in both modes, rounded down to 25 ps (0.7 ns at
# 140 MHz, 0.625 ns at 160 MHz), well inside the kit's 2.5 ns, so that repair buffers long wires before timing
# repair sees them. Outputs need the limit on the ports as well.
set slew_limit [expr {floor(40.0 * $functional_period / 10.0) / 40.0}]
set_max_fanout 8 [current_design]
set_max_transition $slew_limit [current_design]
set_max_transition $slew_limit [all_outputs]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.040 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_load 0.020 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 0.020 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set apb_side [at_mean_arrival pclk]

# INPUT STREAM
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$core_side -max 3.2 $stream_inputs
set_input_delay {*}$core_side -min 0.0 $stream_inputs

# OUTPUT STREAM
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core_side -max 3.6 $stream_outputs
set_output_delay {*}$core_side -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_side -max 8.0 $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_side -max 8.0 $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 6 shift on clk_core and chain 7 on pclk. The tester's budget is a fifth of the period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max [expr {0.2 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_side -min 0.0 $core_scan_inputs
set_output_delay {*}$core_side -max [expr {0.2 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_side -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_side -max [expr {0.2 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_side -max [expr {0.2 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# rst_core_n and presetn are asserted asynchronously, so they are bounded instead of timed to a clock. In
# functional mode they reach only the two reset synchronizers, and in shift mode every flop through the test_mode
# bypass while the tester holds the clocks. Hold is not checked because release is synchronized or clockless.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
set reset_inputs [get_ports {rst_core_n presetn}]
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# Two-flop synchronizers (ric_sync): the first stage samples a level from the other clock. The bound keeps the
# wire to the first stage short, and hold has no meaning between asynchronous clocks.
set synchronizer_inputs [get_pins {*.first_stage*/D}]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks pclk] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks pclk] -to $synchronizer_inputs
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_core] -to $synchronizer_inputs
set_false_path -hold -from [get_clocks clk_core] -to $synchronizer_inputs

# Handshake transfer registers: each is loaded one sender clock before its request or acknowledge rises and is
# read only after that has passed its synchronizer. The bound keeps the data ahead of its qualifier. The
# saturation mark of release 1.3 is loaded and read with the status transfer register.
set config_transfer [get_cells {*.config_transfer*}]
set_max_delay 5.0 -ignore_clock_latency -from $config_transfer -to [get_clocks clk_core]
set_false_path -hold -from $config_transfer -to [get_clocks clk_core]
set status_transfer [get_cells {*.status_transfer* *.saturation_transfer*}]
set_max_delay 5.0 -ignore_clock_latency -from $status_transfer -to [get_clocks pclk]
set_false_path -hold -from $status_transfer -to [get_clocks pclk]

# Memory test handshake: the selection is written at the edge that raises the request, and the result at the
# edge that raises done. The other side reads them two synchronizer stages and one more edge later, so the bound
# keeps the data well ahead of its qualifier. The result registers have no reset, and after a core reset they
# change only once the APB side can no longer load them, so every change is launched by clk_core.
set test_request_data [get_cells {u_apb_regs.test_select* u_apb_regs.test_inject*}]
set_max_delay 5.0 -ignore_clock_latency -from $test_request_data -to [get_clocks clk_core]
set_false_path -hold -from $test_request_data -to [get_clocks clk_core]
set test_result_data [get_cells {u_memory_test_control.result_*}]
set_max_delay 5.0 -ignore_clock_latency -from $test_result_data -to [get_clocks pclk]
set_false_path -hold -from $test_result_data -to [get_clocks pclk]

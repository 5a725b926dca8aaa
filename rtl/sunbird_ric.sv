// Sunbird-RIC radar interference canceller, one receive channel.
module sunbird_ric #(
  parameter int ENGINE_WIDTH = ric_pkg::ENGINE_WIDTH_DEFAULT
) (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        pclk,
  input  logic        rst_core_n,
  input  logic        presetn,

  // INPUT STREAM
  input  logic        s_axis_tvalid,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,

  // OUTPUT STREAM
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,            // chains are stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  import ric_pkg::*;

  // RESETS
  // The memory test holds the core pipeline in reset through its synchronizer. The test logic itself and the
  // DOUT capture registers take a second synchronizer of the same port, which the test does not hold.
  logic core_rst_n;
  logic test_rst_n;
  logic apb_rst_n;
  logic test_hold;

  ric_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .hold      (test_hold),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ric_reset_sync u_test_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_out_n (test_rst_n)
  );

  ric_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // MEMORY TEST
  // Macros 0 to 4: frame buffer, spectrum banks 0 and 1, overlap buffer, raw delay.
  ric_test_command_t       test_command;
  ric_test_operation_t     test_operation;
  logic [4:0]              test_selected;
  logic                    test_busy;
  ric_test_result_t  [4:0] test_result;
  logic                    test_request;
  logic [4:0]              test_select;
  logic                    test_inject;
  logic [7:0]              test_inject_address;
  logic [4:0]              test_inject_bit;
  logic                    test_done;
  logic                    test_aborted;
  logic [4:0]              test_pass;
  logic [4:0]              test_fail;
  logic [2:0]              test_macro;
  logic [7:0]              test_address;
  logic [4:0]              test_bit;

  ric_memory_test_control u_memory_test_control (
    .clk                    (clk_core),
    .rst_n                  (test_rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .request                (test_request),
    .request_select         (test_select),
    .request_inject         (test_inject),
    .request_inject_address (test_inject_address),
    .request_inject_bit     (test_inject_bit),
    .done                   (test_done),
    .result_aborted         (test_aborted),
    .result_pass            (test_pass),
    .result_fail            (test_fail),
    .result_macro           (test_macro),
    .result_address         (test_address),
    .result_bit             (test_bit),
    .hold                   (test_hold),
    .command                (test_command),
    .select                 (test_selected),
    .busy                   (test_busy),
    .record                 (test_result)
  );

  // One sequence for the five macros. Its operation reaches every macro's test slice with no register on the way.
  ric_memory_test_sequencer u_memory_test_sequencer (
    .clk       (clk_core),
    .rst_n     (test_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .command   (test_command),
    .busy      (test_busy),
    .operation (test_operation)
  );

  // TIME BASE
  logic [6:0]  hop_cycle;
  logic [4:0]  slot;
  logic [1:0]  slot_phase;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] hop_count;                 // only the low bits address the rings
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  hops_since_reset;
  logic        frame_start;
  logic        inverse_slot;

  ric_sequencer u_sequencer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .hop_cycle        (hop_cycle),
    .slot             (slot),
    .slot_phase       (slot_phase),
    .hop_count        (hop_count),
    .hops_since_reset (hops_since_reset),
    .frame_start      (frame_start),
    .inverse_slot     (inverse_slot)
  );

  // INPUT
  logic        sample_valid;
  logic [11:0] sample_re;
  logic [11:0] sample_im;
  logic        sample_last;
  logic        sample_start;
  logic        sample_inside;
  logic [1:0]  sample_phase;
  logic        status_taken;
  logic        beat_overflow;
  logic        config_request;

  ric_stream_in u_stream_in (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .slot_phase     (slot_phase),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .sample_valid   (sample_valid),
    .sample_re      (sample_re),
    .sample_im      (sample_im),
    .sample_last    (sample_last),
    .sample_start   (sample_start),
    .sample_inside  (sample_inside),
    .sample_phase   (sample_phase),
    .status_taken   (status_taken),
    .beat_overflow  (beat_overflow),
    .config_request (config_request)
  );

  // FRAME BUFFER AND WINDOW
  logic        point_strobe;
  logic [5:0]  point_index;
  logic        point_valid;
  logic [11:0] point_re;
  logic [11:0] point_im;
  logic        point_start;
  logic        point_inside;
  logic        point_first;
  logic        forward_active;
  logic [15:0] window_re;
  logic [15:0] window_im;
  logic        frame_any_valid;
  logic        frame_new_chirp;
  logic        frame_inside_end;
  logic        history_write;
  logic [3:0]  history_address;
  logic [23:0] history_entry;
  logic        history_read;
  logic [3:0]  history_read_address;
  logic [23:0] history_word;

  ric_frame_buffer u_frame_buffer (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .hop_cycle            (hop_cycle),
    .hop_low              (hop_count[1:0]),
    .hops_since_reset     (hops_since_reset),
    .sample_valid         (sample_valid),
    .sample_re            (sample_re),
    .sample_im            (sample_im),
    .sample_start         (sample_start),
    .sample_inside        (sample_inside),
    .point_strobe         (point_strobe),
    .point_index          (point_index),
    .point_valid          (point_valid),
    .point_re             (point_re),
    .point_im             (point_im),
    .point_start          (point_start),
    .point_inside         (point_inside),
    .point_first          (point_first),
    .forward_active       (forward_active),
    .history_write        (history_write),
    .history_address      (history_address),
    .history_entry        (history_entry),
    .history_read         (history_read),
    .history_read_address (history_read_address),
    .history_word         (history_word),
    .test_rst_n           (test_rst_n),
    .test_selected        (test_selected[0]),
    .test_operation       (test_operation),
    .test_result          (test_result[0])
  );

  ric_window u_window (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .point_strobe (point_strobe),
    .point_index  (point_index),
    .point_valid  (point_valid),
    .point_re     (point_re),
    .point_im     (point_im),
    .point_start  (point_start),
    .point_inside (point_inside),
    .point_first  (point_first),
    .window_re    (window_re),
    .window_im    (window_im),
    .any_valid    (frame_any_valid),
    .new_chirp    (frame_new_chirp),
    .inside_end   (frame_inside_end)
  );

  // The frame buffer's activity of frame h - 2 agrees with the window's summary once that is known.
  // verilator lint_off SYNCASYNCNET
  forward_active_matches : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || scan_en || test_mode)
    (hop_cycle >= 7'd60) |-> forward_active == frame_any_valid
  );
  // verilator lint_on SYNCASYNCNET

  // ENGINE
  // Forward points come from the window in hop cycles 0 to 63, masked bins from the spectrogram in
  // 64 to 127.
  logic [15:0] mask_re;
  logic [15:0] mask_im;
  logic [15:0] engine_in_re;
  logic [15:0] engine_in_im;
  logic        engine_in_active;
  logic        inverse_live;
  logic        out_start;
  logic        out_inverse;
  logic [5:0]  out_index;
  logic [15:0] out_re;
  logic [15:0] out_im;

  assign engine_in_re = inverse_slot ? mask_re : window_re;
  assign engine_in_im = inverse_slot ? mask_im : window_im;
  assign engine_in_active = inverse_slot ? inverse_live : forward_active;

  ric_fft_engine #(
    .ENGINE_WIDTH (ENGINE_WIDTH)
  ) u_fft_engine (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .in_start    (frame_start),
    .in_inverse  (inverse_slot),
    .in_active   (engine_in_active),
    .in_re       (engine_in_re),
    .in_im       (engine_in_im),
    .out_start   (out_start),
    .out_inverse (out_inverse),
    .out_index   (out_index),
    .out_re      (out_re),
    .out_im      (out_im)
  );

  // CONFIGURATION AND STATUS
  ric_config_t pending_config;
  ric_config_t config_set;
  logic        config_commit;
  ric_status_t track_status;
  ric_status_t core_status;
  logic        status_request;
  ric_status_t status_value;
  logic        status_is_new;
  logic        status_load;
  logic        saturated_beat;
  logic        status_saturated;

  always_comb begin
    core_status = track_status;
    core_status.beat_overflow = beat_overflow;
  end

  ric_config_sync u_config_sync (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .config_request (config_request),
    .status_request (status_request),
    .core_status    (core_status),
    .saturation_event (saturated_beat),
    .status_taken   (status_taken),
    .pending_config (pending_config),
    .config_set     (config_set),
    .config_commit  (config_commit),
    .status_value   (status_value),
    .status_is_new  (status_is_new),
    .status_saturated (status_saturated),
    .status_load    (status_load)
  );

  ric_apb_regs u_apb_regs (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .config_set    (config_set),
    .config_commit (config_commit),
    .status_value  (status_value),
    .status_is_new (status_is_new),
    .status_saturated (status_saturated),
    .status_load   (status_load),
    .test_request        (test_request),
    .test_select         (test_select),
    .test_inject         (test_inject),
    .test_inject_address (test_inject_address),
    .test_inject_bit     (test_inject_bit),
    .test_done           (test_done),
    .test_aborted        (test_aborted),
    .test_pass           (test_pass),
    .test_fail           (test_fail),
    .test_macro          (test_macro),
    .test_address        (test_address),
    .test_bit            (test_bit)
  );

  // RIDGE DETECTION AND TRACKING
  logic [1:0]  gate_open;
  logic [11:0] gate_centre;
  logic [4:0]  gate_width;
  logic [1:0]  held_gate_open;
  logic [11:0] held_gate_centre;
  logic [4:0]  held_gate_width;
  logic        peak_done;
  logic [2:0]  peak_found;
  logic [17:0] peak_bin;
  logic [3:0]  mask_enable;
  logic [23:0] mask_centre;
  logic [19:0] mask_width;

  ric_ridge_detect #(
    .ENGINE_WIDTH (ENGINE_WIDTH)
  ) u_ridge_detect (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .out_start        (out_start),
    .out_inverse      (out_inverse),
    .out_index        (out_index),
    .out_re           (out_re),
    .out_im           (out_im),
    .new_chirp        (frame_new_chirp),
    .inside_end       (frame_inside_end),
    .pending_config   (pending_config),
    .gate_open        (gate_open),
    .gate_centre      (gate_centre),
    .gate_width       (gate_width),
    .held_gate_open   (held_gate_open),
    .held_gate_centre (held_gate_centre),
    .held_gate_width  (held_gate_width),
    .peak_done        (peak_done),
    .peak_found       (peak_found),
    .peak_bin         (peak_bin)
  );

  ric_ridge_tracker u_ridge_tracker (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .hop_cycle            (hop_cycle),
    .out_start            (out_start),
    .out_inverse          (out_inverse),
    .new_chirp            (frame_new_chirp),
    .inside_end           (frame_inside_end),
    .pending_config       (pending_config),
    .peak_done            (peak_done),
    .peak_found           (peak_found),
    .peak_bin             (peak_bin),
    .gate_open            (gate_open),
    .gate_centre          (gate_centre),
    .gate_width           (gate_width),
    .held_gate_open       (held_gate_open),
    .held_gate_centre     (held_gate_centre),
    .held_gate_width      (held_gate_width),
    .mask_enable          (mask_enable),
    .mask_centre          (mask_centre),
    .mask_width           (mask_width),
    .track_status         (track_status),
    .status_request       (status_request),
    .history_write        (history_write),
    .history_address      (history_address),
    .history_entry        (history_entry),
    .history_read         (history_read),
    .history_read_address (history_read_address),
    .history_word         (history_word)
  );

  // SPECTROGRAM AND RECONSTRUCTION
  logic        synthesis_active;
  logic [16:0] estimate_re;
  logic [16:0] estimate_im;

  ric_spectrogram #(
    .ENGINE_WIDTH (ENGINE_WIDTH)
  ) u_spectrogram (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .hop_cycle        (hop_cycle),
    .hop_low          (hop_count[2:0]),
    .hops_since_reset (hops_since_reset),
    .out_index        (out_index),
    .out_re           (out_re),
    .out_im           (out_im),
    .frame_any_valid  (frame_any_valid),
    .mask_enable      (mask_enable),
    .mask_centre      (mask_centre),
    .mask_width       (mask_width),
    .mask_re          (mask_re),
    .mask_im          (mask_im),
    .synthesis_active (synthesis_active),
    .inverse_live     (inverse_live),
    .test_rst_n       (test_rst_n),
    .test_selected    (test_selected[2:1]),
    .test_operation   (test_operation),
    .test_result      (test_result[2:1])
  );

  // RAW DELAY, OVERLAP-ADD AND SUBTRACTION
  logic        delayed_valid;
  logic [11:0] delayed_re;
  logic [11:0] delayed_im;
  logic        delayed_last;
  logic        delayed_start;
  logic [1:0]  delayed_phase;

  ric_raw_delay u_raw_delay (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .slot             (slot),
    .slot_phase       (slot_phase),
    .hop_low          (hop_count[2:0]),
    .hops_since_reset (hops_since_reset),
    .sample_valid     (sample_valid),
    .sample_re        (sample_re),
    .sample_im        (sample_im),
    .sample_last      (sample_last),
    .sample_start     (sample_start),
    .sample_phase     (sample_phase),
    .delayed_valid    (delayed_valid),
    .delayed_re       (delayed_re),
    .delayed_im       (delayed_im),
    .delayed_last     (delayed_last),
    .delayed_start    (delayed_start),
    .delayed_phase    (delayed_phase),
    .test_rst_n       (test_rst_n),
    .test_selected    (test_selected[4]),
    .test_operation   (test_operation),
    .test_result      (test_result[4])
  );

  ric_overlap_add u_overlap_add (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .hop_cycle        (hop_cycle),
    .hop_low          (hop_count[1:0]),
    .hops_since_reset (hops_since_reset),
    .frame_active     (synthesis_active),
    .out_index        (out_index),
    .out_re           (out_re),
    .out_im           (out_im),
    .estimate_re      (estimate_re),
    .estimate_im      (estimate_im),
    .test_rst_n       (test_rst_n),
    .test_selected    (test_selected[3]),
    .test_operation   (test_operation),
    .test_result      (test_result[3])
  );

  ric_subtract u_subtract (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slot_phase     (slot_phase),
    .pending_bypass (pending_config.bypass),
    .delayed_valid  (delayed_valid),
    .delayed_re     (delayed_re),
    .delayed_im     (delayed_im),
    .delayed_last   (delayed_last),
    .delayed_start  (delayed_start),
    .delayed_phase  (delayed_phase),
    .estimate_re    (estimate_re),
    .estimate_im    (estimate_im),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .saturated_beat (saturated_beat)
  );

  // SCAN
  assign scan_out = '0;

endmodule

// Overlap-add read side and subtractor against the reconstruction model, cycle by cycle.
`timescale 1ns/1ps

module overlap_tb;

  localparam realtime CORE_HALF = 3.57ns;
  localparam int STEPS = 8192;

  logic clk = 1'b0;
  logic start_n = 1'b0;
  always #(CORE_HALF) clk = ~clk;

  logic [63:0] engine_in [STEPS];
  logic [63:0] delayed_in [STEPS];
  logic [63:0] difference_out [STEPS];
  logic [63:0] output_out [STEPS];

  // STIMULUS
  // Each step holds the core reset, the engine output and the sample at the delay output. The memory
  // test's reset is released once, so a core reset in mid-run leaves the macro's capture stage alone.
  int step = -1;
  logic [63:0] engine_word;
  logic [63:0] delayed_word;
  logic        rst_n;

  assign engine_word = (step >= 0) ? engine_in[step] : '0;
  assign delayed_word = (step >= 0) ? delayed_in[step] : '0;
  assign rst_n = engine_word[39];

  // TIME BASE
  logic [6:0]  hop_cycle;
  logic [4:0]  slot;
  logic [1:0]  slot_phase;
  logic [15:0] hop_count;
  logic [3:0]  hops_since_reset;
  logic        frame_start;
  logic        inverse_slot;

  ric_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .hop_cycle        (hop_cycle),
    .slot             (slot),
    .slot_phase       (slot_phase),
    .hop_count        (hop_count),
    .hops_since_reset (hops_since_reset),
    .frame_start      (frame_start),
    .inverse_slot     (inverse_slot)
  );

  // OVERLAP-ADD
  logic [16:0] estimate_re;
  logic [16:0] estimate_im;
  ric_pkg::ric_test_result_t test_result;

  ric_overlap_add u_overlap_add (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .hop_cycle        (hop_cycle),
    .hop_low          (hop_count[1:0]),
    .hops_since_reset (hops_since_reset),
    .frame_active     (engine_word[38]),
    .out_index        (engine_word[37:32]),
    .out_re           (engine_word[31:16]),
    .out_im           (engine_word[15:0]),
    .estimate_re      (estimate_re),
    .estimate_im      (estimate_im),
    .test_rst_n       (start_n),
    .test_selected    ('0),
    .test_operation   ('0),
    .test_result      (test_result)
  );

  // SUBTRACTOR
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        saturated_beat;

  ric_subtract u_subtract (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slot_phase     (slot_phase),
    .pending_bypass (delayed_word[29]),
    .delayed_valid  (delayed_word[28]),
    .delayed_re     (delayed_word[23:12]),
    .delayed_im     (delayed_word[11:0]),
    .delayed_last   (delayed_word[27]),
    .delayed_start  (delayed_word[26]),
    .delayed_phase  (delayed_word[25:24]),
    .estimate_re    (estimate_re),
    .estimate_im    (estimate_im),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .saturated_beat (saturated_beat)
  );

  // CHECKS
  // The difference register is compared in every cycle, so an estimate that is not final at the
  // difference load, or a sample taken a slot early or late, shows at once.
  int errors = 0;
  int beats = 0;
  int differences = 0;

  always @(negedge clk) begin
    if (step >= 0) begin
      if ({u_subtract.subtract_re_q, u_subtract.subtract_im_q} != difference_out[step][35:0]) begin
        errors++;
        if (errors < 10) begin
          $display("step %0d, hop cycle %0d: difference %05x %05x, model %05x %05x", step, hop_cycle,
                   u_subtract.subtract_re_q, u_subtract.subtract_im_q, difference_out[step][35:18],
                   difference_out[step][17:0]);
        end
      end else if (difference_out[step][35:0] != '0) begin
        differences++;
      end
      if (m_axis_tvalid != output_out[step][33]) begin
        errors++;
        if (errors < 10) $display("step %0d: tvalid %0d, model %0d", step, m_axis_tvalid, output_out[step][33]);
      end else if (m_axis_tvalid) begin
        beats++;
        if ({m_axis_tlast, m_axis_tdata} != output_out[step][32:0]) begin
          errors++;
          if (errors < 10) $display("step %0d: output %0d %08x, model %0d %08x", step, m_axis_tlast, m_axis_tdata,
                                    output_out[step][32], output_out[step][31:0]);
        end
      end
    end
  end

  // RUN
  string vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/stream/unit/vectors";
    end
    $readmemh({vectors, "/overlap_engine.hex"}, engine_in);
    $readmemh({vectors, "/overlap_delayed.hex"}, delayed_in);
    $readmemh({vectors, "/overlap_difference.hex"}, difference_out);
    $readmemh({vectors, "/overlap_output.hex"}, output_out);
    repeat (2) @(posedge clk);
    #1ns;
    start_n = 1'b1;
    @(posedge clk);
    #1ns;
    step = 0;
    repeat (STEPS - 1) begin
      @(posedge clk);
      #1ns;
      step++;
    end
    @(negedge clk);
    $display("%0d output beats and %0d nonzero differences compared", beats, differences);
    if ((errors == 0) && (beats > 1000)) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

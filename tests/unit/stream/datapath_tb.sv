// Window and subtractor against the datapath model, cycle by cycle.
`timescale 1ns/1ps

module datapath_tb;

  localparam realtime CORE_HALF = 3.57ns;
  localparam int CYCLES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CORE_HALF) clk = ~clk;

  logic [63:0] window_in [CYCLES];
  logic [63:0] window_out [CYCLES];
  logic [63:0] subtract_in [CYCLES / 4];
  logic [63:0] subtract_out [CYCLES];

  // STIMULUS
  int cycle = -1;
  logic [63:0] window_word;
  logic [63:0] sample_word;
  logic [63:0] estimate_word;

  assign window_word = (cycle >= 0) ? window_in[cycle] : '0;
  assign sample_word = (cycle >= 0) ? subtract_in[cycle / 4] : '0;
  assign estimate_word = (cycle >= 2) ? subtract_in[(cycle - 2) / 4] : '0;

  // WINDOW
  logic [15:0] window_re;
  logic [15:0] window_im;
  logic        any_valid;
  logic        new_chirp;
  logic        inside_end;

  ric_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .point_strobe (window_word[32]),
    .point_index  (window_word[31:26]),
    .point_valid  (window_word[25]),
    .point_re     (window_word[23:12]),
    .point_im     (window_word[11:0]),
    .point_start  (1'b0),
    .point_inside (1'b0),
    .window_re    (window_re),
    .window_im    (window_im),
    .any_valid    (any_valid),
    .new_chirp    (new_chirp),
    .inside_end   (inside_end)
  );

  // SUBTRACTOR
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;

  ric_subtract u_subtract (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slot_phase     (2'(cycle)),
    .pending_bypass (sample_word[63]),
    .delayed_valid  (sample_word[62]),
    .delayed_re     (sample_word[57:46]),
    .delayed_im     (sample_word[45:34]),
    .delayed_last   (sample_word[61]),
    .delayed_start  (sample_word[60]),
    .delayed_phase  (sample_word[59:58]),
    .estimate_re    (estimate_word[33:17]),
    .estimate_im    (estimate_word[16:0]),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast)
  );

  // CHECKS
  int errors = 0;
  int beats = 0;

  always @(negedge clk) begin
    if (cycle >= 0) begin
      if ({window_re, window_im} != window_out[cycle][31:0]) begin
        errors++;
        if (errors < 10) $display("cycle %0d: window %08x, model %08x", cycle, {window_re, window_im}, window_out[cycle][31:0]);
      end
      if (m_axis_tvalid != subtract_out[cycle][33]) begin
        errors++;
        if (errors < 10) $display("cycle %0d: tvalid %0d, model %0d", cycle, m_axis_tvalid, subtract_out[cycle][33]);
      end else if (m_axis_tvalid) begin
        beats++;
        if ({m_axis_tlast, m_axis_tdata} != subtract_out[cycle][32:0]) begin
          errors++;
          if (errors < 10) $display("cycle %0d: output %0d %08x, model %0d %08x", cycle, m_axis_tlast, m_axis_tdata,
                                    subtract_out[cycle][32], subtract_out[cycle][31:0]);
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
    $readmemh({vectors, "/window_in.hex"}, window_in);
    $readmemh({vectors, "/window_out.hex"}, window_out);
    $readmemh({vectors, "/subtract_in.hex"}, subtract_in);
    $readmemh({vectors, "/subtract_out.hex"}, subtract_out);
    repeat (3) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    cycle = 0;
    repeat (CYCLES - 1) begin
      @(posedge clk);
      #1ns;
      cycle++;
    end
    @(negedge clk);
    $display("%0d output beats compared", beats);
    if ((errors == 0) && (beats > 500)) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

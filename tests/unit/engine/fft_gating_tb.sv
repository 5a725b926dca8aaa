// Unit testbench of the engine's segment gates against an engine that is never gated.
module fft_gating_tb #(
  parameter int ENGINE_WIDTH = 14
);

  localparam int SEGMENTS = 9;
  localparam string SEGMENT_NAME [SEGMENTS] = '{"stage 1", "stage 2", "multiplier 1", "stage 3", "stage 4",
                                                "multiplier 2", "stage 5", "stage 6", "result"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_start = 1'b0;
  logic in_inverse = 1'b0;
  logic in_active = 1'b0;
  logic [15:0] in_re = '0;
  logic [15:0] in_im = '0;

  always #5 clk = ~clk;

  // ENGINES
  logic [39:0] gated_out;
  logic [39:0] free_out;

  ric_fft_engine #(
    .ENGINE_WIDTH(ENGINE_WIDTH)
  ) u_gated (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .in_start(in_start),
    .in_inverse(in_inverse),
    .in_active(in_active),
    .in_re(in_re),
    .in_im(in_im),
    .out_start(gated_out[39]),
    .out_inverse(gated_out[38]),
    .out_index(gated_out[37:32]),
    .out_re(gated_out[31:16]),
    .out_im(gated_out[15:0])
  );

  ric_fft_engine #(
    .ENGINE_WIDTH(ENGINE_WIDTH)
  ) u_free (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .in_start(in_start),
    .in_inverse(in_inverse),
    .in_active(1'b1),
    .in_re(in_re),
    .in_im(in_im),
    .out_start(free_out[39]),
    .out_inverse(free_out[38]),
    .out_index(free_out[37:32]),
    .out_re(free_out[31:16]),
    .out_im(free_out[15:0])
  );

  // COMPARISON IN EVERY CYCLE
  int cycle = 0;
  int compared = 0;
  int mismatches = 0;
  int nonzero_points = 0;
  int output_starts = 0;

  always @(negedge clk) begin
    cycle++;
    compared++;
    if (gated_out !== free_out) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH cycle %0d: ", cycle,
                 "gated start %0d inverse %0d index %0d %h %h, ", gated_out[39], gated_out[38], gated_out[37:32],
                 gated_out[31:16], gated_out[15:0],
                 "free start %0d inverse %0d index %0d %h %h", free_out[39], free_out[38], free_out[37:32],
                 free_out[31:16], free_out[15:0]);
      end
    end
    if (free_out[31:0] != '0) begin
      nonzero_points++;
    end
    if (free_out[39]) begin
      output_starts++;
    end
  end

  // GATE COVERAGE
  // Every segment gate must close and open again, or the comparison says nothing about it.
  logic [SEGMENTS-1:0] gate_enable;
  logic [SEGMENTS-1:0] gate_enable_before = '1;
  int gate_closed [SEGMENTS];
  int gate_reopened [SEGMENTS];

  assign gate_enable = {u_gated.u_gate_result.u_clock_gate.enable, u_gated.u_gate_stage6.u_clock_gate.enable,
                        u_gated.u_gate_stage5.u_clock_gate.enable, u_gated.u_gate_multiplier2.u_clock_gate.enable,
                        u_gated.u_gate_stage4.u_clock_gate.enable, u_gated.u_gate_stage3.u_clock_gate.enable,
                        u_gated.u_gate_multiplier1.u_clock_gate.enable, u_gated.u_gate_stage2.u_clock_gate.enable,
                        u_gated.u_gate_stage1.u_clock_gate.enable};

  always @(posedge clk) begin
    for (int g = 0; g < SEGMENTS; g++) begin
      if (!gate_enable[g]) begin
        gate_closed[g]++;
      end else if (!gate_enable_before[g]) begin
        gate_reopened[g]++;
      end
    end
    gate_enable_before = gate_enable;
  end

  // FRAMES
  // An idle frame carries zero data. Between frame starts the mode and the mark are random, since
  // the engine reads them with in_start only.
  logic next_inverse = 1'b0;
  int frames_sent = 0;

  function automatic logic [15:0] full_scale();
    case ($urandom_range(0, 3))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'h8001;
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic frame(input logic active, input int points = 64);
    int shape;
    shape = $urandom_range(0, 9);
    for (int p = 0; p < points; p++) begin
      in_start = (p == 0);
      in_inverse = (p == 0) ? next_inverse : 1'($urandom);
      in_active = (p == 0) ? active : 1'($urandom);
      {in_re, in_im} = '0;
      if (active) begin
        // Mostly random data, and some frames whose only nonzero point is the first or the last one,
        // full-scale points, or no nonzero point at all
        case (shape)
          0: if (p == 0) {in_re, in_im} = {full_scale(), full_scale()};
          1: if (p == 63) {in_re, in_im} = {full_scale(), full_scale()};
          2: {in_re, in_im} = {full_scale(), full_scale()};
          3: {in_re, in_im} = '0;
          default: {in_re, in_im} = $urandom;
        endcase
      end
      @(negedge clk);
    end
    next_inverse = !next_inverse;
    frames_sent++;
  endtask

  task automatic frames(input string marks);
    for (int f = 0; f < marks.len(); f++) begin
      frame(marks[f] == "1");
    end
  endtask

  task automatic random_frames(input int count, input int active_percent);
    for (int f = 0; f < count; f++) begin
      frame($urandom_range(0, 99) < active_percent);
    end
  endtask

  // Zero data between a reset and the first frame start, which comes at a random point of the
  // engine's frame counter.
  task automatic gap();
    in_start = 1'b0;
    {in_re, in_im} = '0;
    repeat ($urandom_range(1, 100)) begin
      in_inverse = 1'($urandom);
      in_active = 1'($urandom);
      @(negedge clk);
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    in_start = 1'b0;
    {in_re, in_im} = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    next_inverse = 1'($urandom);
    gap();
  endtask

  // RUN
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    gap();

    // Both modes active, then idle frames after an active one, then active frames after idle ones
    frames("1111");
    frames("1000000");
    frames("0011");
    frames("011000");
    frames("11");

    // Alternating modes with only the forward or only the inverse frames active
    frames("1010101010");
    frames("0101010101");
    frames("1010");

    // Long idle stretches, and single active frames between them
    frames("00000000000000000000000000000000");
    frames("1");
    frames("0000000000000000");
    frames("01");
    frames("00000000");
    frames("001000100");
    random_frames(60, 50);

    // Reset in mid-frame of an active frame, in the flush after it, and in a long idle stretch
    frames("11");
    frame(1'b1, 37);
    core_reset();
    frames("1101001");
    frame(1'b0, 20);
    core_reset();
    frames("01100");
    frames("0000000000");
    frame(1'b0, 50);
    core_reset();
    frames("0110");
    random_frames(60, 30);
    random_frames(60, 80);
    frames("0000");

    in_start = 1'b0;
    repeat (200) @(negedge clk);

    $display("engine width %0d: %0d frames, %0d cycles compared, %0d frame starts out, ", ENGINE_WIDTH, frames_sent,
             compared, output_starts, "%0d nonzero points, %0d mismatches", nonzero_points, mismatches);
    for (int g = 0; g < SEGMENTS; g++) begin
      if ((gate_closed[g] == 0) || (gate_reopened[g] == 0)) begin
        mismatches++;
        $display("the %s gate closed in %0d cycles and reopened %0d times", SEGMENT_NAME[g], gate_closed[g],
                 gate_reopened[g]);
      end
    end
    if ((mismatches == 0) && (output_starts > 200) && (nonzero_points > 5000)) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule

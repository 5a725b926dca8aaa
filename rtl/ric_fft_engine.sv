// 64-point radix-2^2 single-path delay-feedback FFT, forward and inverse frames back to back.
module ric_fft_engine #(
  parameter int ENGINE_WIDTH = ric_pkg::ENGINE_WIDTH_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        in_start,
  input  logic        in_inverse,
  input  logic        in_active,          // with in_start: the frame can hold a nonzero point
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_start,
  output logic        out_inverse,
  output logic [5:0]  out_index,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // WORD WIDTHS
  localparam int WIDTH_INPUT = ENGINE_WIDTH;
  localparam int WIDTH_STAGE1 = ENGINE_WIDTH + 1;
  localparam int WIDTH_STAGE2 = ENGINE_WIDTH + 2;
  localparam int WIDTH_PRODUCT1 = ENGINE_WIDTH + 3;
  localparam int WIDTH_STAGE3 = ENGINE_WIDTH + 4;
  localparam int WIDTH_STAGE4 = ENGINE_WIDTH + 5;
  localparam int WIDTH_PRODUCT2 = ENGINE_WIDTH + 5;
  localparam int WIDTH_STAGE5 = ENGINE_WIDTH + 6;
  localparam int WIDTH_STAGE6 = ENGINE_WIDTH + 7;

  // PIPELINE OFFSETS
  // Cycles from the input register to the input of each stage. A butterfly
  // stage takes its delay plus one, a multiplier two.
  localparam int OFFSET_STAGE1 = 0;
  localparam int OFFSET_STAGE2 = OFFSET_STAGE1 + 32 + 1;
  localparam int OFFSET_MULTIPLIER1 = OFFSET_STAGE2 + 16 + 1;
  localparam int OFFSET_STAGE3 = OFFSET_MULTIPLIER1 + 2;
  localparam int OFFSET_STAGE4 = OFFSET_STAGE3 + 8 + 1;
  localparam int OFFSET_MULTIPLIER2 = OFFSET_STAGE4 + 4 + 1;
  localparam int OFFSET_STAGE5 = OFFSET_MULTIPLIER2 + 2;
  localparam int OFFSET_STAGE6 = OFFSET_STAGE5 + 2 + 1;
  localparam int OFFSET_RESULT = OFFSET_STAGE6 + 1 + 1;
  localparam int LATENCY = OFFSET_RESULT + 2;

  // The schedule of the other units is built on the package latency.
  latency_matches_package: assert property (@(posedge clk) LATENCY == ric_pkg::ENGINE_LATENCY);

  // INPUT FRAME
  logic [5:0] position_q;
  logic [5:0] position_next;
  logic       input_inverse_q;
  logic       swap;

  assign position_next = in_start ? 6'd0 : position_q + 6'd1;
  assign swap = in_start ? in_inverse : input_inverse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      input_inverse_q <= 1'b0;
    end else begin
      position_q <= position_next;
      input_inverse_q <= swap;
    end
  end

  // INPUT REGISTER
  // Inverse frames enter with I and Q exchanged. Below 16 bits the input is
  // truncated, above it gains fraction bits.
  logic [15:0] swapped_re;
  logic [15:0] swapped_im;
  logic [WIDTH_INPUT-1:0] input_re_q;
  logic [WIDTH_INPUT-1:0] input_im_q;
  logic [WIDTH_INPUT-1:0] input_re;
  logic [WIDTH_INPUT-1:0] input_im;

  assign swapped_re = swap ? in_im : in_re;
  assign swapped_im = swap ? in_re : in_im;

  if (ENGINE_WIDTH > 16) begin : input_extend
    assign input_re = {swapped_re, {(ENGINE_WIDTH - 16){1'b0}}};
    assign input_im = {swapped_im, {(ENGINE_WIDTH - 16){1'b0}}};
  end else if (ENGINE_WIDTH == 16) begin : input_keep
    assign input_re = swapped_re;
    assign input_im = swapped_im;
  end else begin : input_truncate
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] dropped_re;
    logic [15:0] dropped_im;
    /* verilator lint_on UNUSEDSIGNAL */
    assign dropped_re = swapped_re;
    assign dropped_im = swapped_im;
    assign input_re = dropped_re[15:16-ENGINE_WIDTH];
    assign input_im = dropped_im[15:16-ENGINE_WIDTH];
  end

  always_ff @(posedge clk_stage1 or negedge rst_n) begin
    if (!rst_n) begin
      input_re_q <= '0;
      input_im_q <= '0;
    end else begin
      input_re_q <= input_re;
      input_im_q <= input_im;
    end
  end

  // STAGE CONTROL
  // Each stage decodes its position from the input counter. Stage 1 follows
  // in_start at once. A later stage sees a counter jump only while points
  // from before the first frame pass, and their outputs are not marked.
  logic [5:0] position_stage1;
  logic [5:0] position_stage2;
  logic [5:0] position_stage3;
  logic [5:0] position_stage4;
  logic [5:0] position_stage5;
  logic [5:0] position_stage6;
  logic [5:0] position_multiplier1;
  logic [3:0] position_multiplier2;
  logic [5:0] position_result;
  logic [5:0] position_multiplier2_frame;

  assign position_stage1 = position_next;
  assign position_stage2 = position_q + 6'(1 - OFFSET_STAGE2);
  assign position_multiplier1 = position_q + 6'(1 - OFFSET_MULTIPLIER1);
  assign position_stage3 = position_q + 6'(1 - OFFSET_STAGE3);
  assign position_stage4 = position_q + 6'(1 - OFFSET_STAGE4);
  assign position_multiplier2 = position_q[3:0] + 4'(1 - OFFSET_MULTIPLIER2);
  assign position_stage5 = position_q + 6'(1 - OFFSET_STAGE5);
  assign position_stage6 = position_q + 6'(1 - OFFSET_STAGE6);
  assign position_result = position_q + 6'(1 - OFFSET_RESULT);
  assign position_multiplier2_frame = position_q + 6'(1 - OFFSET_MULTIPLIER2);

  // FRAME MARKS
  // A stage takes the start mark of a frame from the stage before it when the
  // frame's first point reaches it. Neighbouring stages are less than 64 cycles
  // apart, so the mark read then is always that of the same frame.
  logic [6:1] stage_started_q;
  logic [6:1] stage_frame_start;

  assign stage_frame_start[1] = position_stage1 == 6'd0;
  assign stage_frame_start[2] = position_stage2 == 6'd0;
  assign stage_frame_start[3] = position_stage3 == 6'd0;
  assign stage_frame_start[4] = position_stage4 == 6'd0;
  assign stage_frame_start[5] = position_stage5 == 6'd0;
  assign stage_frame_start[6] = position_stage6 == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_started_q <= '0;
    end else begin
      if (stage_frame_start[1]) begin
        stage_started_q[1] <= in_start;
      end
      for (int s = 2; s <= 6; s++) begin
        if (stage_frame_start[s]) begin
          stage_started_q[s] <= stage_started_q[s-1];
        end
      end
    end
  end

  // FRAME MODES
  // The mode of each frame follows it from stage to stage on the free clock, since the engine output
  // reports it for every frame, zero frames included.
  logic [6:1] stage_inverse_q;
  logic       result_inverse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_inverse_q <= '0;
    end else begin
      if (stage_frame_start[1]) begin
        stage_inverse_q[1] <= swap;
      end
      for (int s = 2; s <= 6; s++) begin
        if (stage_frame_start[s]) begin
          stage_inverse_q[s] <= stage_inverse_q[s-1];
        end
      end
    end
  end

  // SEGMENT GATES
  // Each stage, multiplier and the output register has a gate that is open while a frame that can
  // hold a nonzero point passes, and until the frame after it has pushed that frame's last point
  // out: the delay plus two cycles for a stage, three for a multiplier, two for the output.
  logic clk_stage1;
  logic clk_stage2;
  logic clk_multiplier1;
  logic clk_stage3;
  logic clk_stage4;
  logic clk_multiplier2;
  logic clk_stage5;
  logic clk_stage6;
  logic clk_result;
  logic open_stage1;
  logic open_stage2;
  logic open_multiplier1;
  logic open_stage3;
  logic open_stage4;
  logic open_multiplier2;
  logic open_stage5;
  logic open_stage6;
  logic open_result;
  logic active_stage1;
  logic active_stage2;
  logic active_multiplier1;
  logic active_stage3;
  logic active_stage4;
  logic active_multiplier2;
  logic active_stage5;
  logic active_stage6;
  // verilator lint_off UNUSEDSIGNAL
  logic active_result;                   // the last segment feeds no other
  // verilator lint_on UNUSEDSIGNAL

  ric_frame_gate #(.FLUSH_CYCLES(32 + 2)) u_gate_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_start(stage_frame_start[1]),
    .incoming_active(in_active),
    .active(active_stage1),
    .gate_open(open_stage1),
    .clk_gated(clk_stage1)
  );

  ric_frame_gate #(.FLUSH_CYCLES(16 + 2)) u_gate_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_start(stage_frame_start[2]),
    .incoming_active(active_stage1),
    .active(active_stage2),
    .gate_open(open_stage2),
    .clk_gated(clk_stage2)
  );

  ric_frame_gate #(.FLUSH_CYCLES(3)) u_gate_multiplier1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_start(position_multiplier1 == 6'd0),
    .incoming_active(active_stage2),
    .active(active_multiplier1),
    .gate_open(open_multiplier1),
    .clk_gated(clk_multiplier1)
  );

  ric_frame_gate #(.FLUSH_CYCLES(8 + 2)) u_gate_stage3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_start(stage_frame_start[3]),
    .incoming_active(active_multiplier1),
    .active(active_stage3),
    .gate_open(open_stage3),
    .clk_gated(clk_stage3)
  );

  ric_frame_gate #(.FLUSH_CYCLES(4 + 2)) u_gate_stage4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_start(stage_frame_start[4]),
    .incoming_active(active_stage3),
    .active(active_stage4),
    .gate_open(open_stage4),
    .clk_gated(clk_stage4)
  );

  ric_frame_gate #(.FLUSH_CYCLES(3)) u_gate_multiplier2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_start(position_multiplier2_frame == 6'd0),
    .incoming_active(active_stage4),
    .active(active_multiplier2),
    .gate_open(open_multiplier2),
    .clk_gated(clk_multiplier2)
  );

  ric_frame_gate #(.FLUSH_CYCLES(2 + 2)) u_gate_stage5 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_start(stage_frame_start[5]),
    .incoming_active(active_multiplier2),
    .active(active_stage5),
    .gate_open(open_stage5),
    .clk_gated(clk_stage5)
  );

  ric_frame_gate #(.FLUSH_CYCLES(1 + 2)) u_gate_stage6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_start(stage_frame_start[6]),
    .incoming_active(active_stage5),
    .active(active_stage6),
    .gate_open(open_stage6),
    .clk_gated(clk_stage6)
  );

  ric_frame_gate #(.FLUSH_CYCLES(2)) u_gate_result (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_start(position_result == 6'd0),
    .incoming_active(active_stage6),
    .active(active_result),
    .gate_open(open_result),
    .clk_gated(clk_result)
  );

  // The input register belongs to stage 1, and its closed gate must see zero at the input too.
  // verilator lint_off SYNCASYNCNET
  input_closed_holds_zero: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !open_stage1 |-> (input_re == '0) && (input_im == '0) && (input_re_q == '0) && (input_im_q == '0));
  // verilator lint_on SYNCASYNCNET

  // STAGE 1
  logic [WIDTH_STAGE1-1:0] stage1_re;
  logic [WIDTH_STAGE1-1:0] stage1_im;

  ric_fft_stage #(
    .IN_WIDTH(WIDTH_INPUT),
    .OUT_WIDTH(WIDTH_STAGE1),
    .DELAY(32),
    .ROTATE(1'b0)
  ) u_stage1 (
    .clk(clk),
    .clk_gated(clk_stage1),
    .gate_open(open_stage1),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_frame_start(stage_frame_start[1]),
    .in_inverse(swap),
    .in_butterfly(position_stage1[5]),
    .in_rotate(1'b0),
    .in_re(input_re_q),
    .in_im(input_im_q),
    .out_re(stage1_re),
    .out_im(stage1_im)
  );

  // STAGE 2
  logic [WIDTH_STAGE2-1:0] stage2_re;
  logic [WIDTH_STAGE2-1:0] stage2_im;

  ric_fft_stage #(
    .IN_WIDTH(WIDTH_STAGE1),
    .OUT_WIDTH(WIDTH_STAGE2),
    .DELAY(16),
    .ROTATE(1'b1)
  ) u_stage2 (
    .clk(clk),
    .clk_gated(clk_stage2),
    .gate_open(open_stage2),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_frame_start(stage_frame_start[2]),
    .in_inverse(stage_inverse_q[1]),
    .in_butterfly(position_stage2[4]),
    .in_rotate(position_stage2[5]),
    .in_re(stage1_re),
    .in_im(stage1_im),
    .out_re(stage2_re),
    .out_im(stage2_im)
  );

  // MULTIPLIER 1
  logic [15:0] cos1;
  logic [17:0] cos1_triple;
  logic [15:0] sin1;
  logic [17:0] sin1_triple;
  logic [15:0] twiddle1_cos_q;
  logic [17:0] twiddle1_cos_triple_q;
  logic [15:0] twiddle1_sin_q;
  logic [17:0] twiddle1_sin_triple_q;
  logic [WIDTH_PRODUCT1-1:0] product1_re;
  logic [WIDTH_PRODUCT1-1:0] product1_im;

  ric_twiddle_rom #(
    .ADDRESS_WIDTH(6)
  ) u_twiddle1 (
    .in_position(position_multiplier1),
    .out_cos(cos1),
    .out_cos_triple(cos1_triple),
    .out_sin(sin1),
    .out_sin_triple(sin1_triple)
  );

  always_ff @(posedge clk_multiplier1 or negedge rst_n) begin
    if (!rst_n) begin
      twiddle1_cos_q <= '0;
      twiddle1_cos_triple_q <= '0;
      twiddle1_sin_q <= '0;
      twiddle1_sin_triple_q <= '0;
    end else begin
      twiddle1_cos_q <= cos1;
      twiddle1_cos_triple_q <= cos1_triple;
      twiddle1_sin_q <= sin1;
      twiddle1_sin_triple_q <= sin1_triple;
    end
  end

  ric_complex_multiplier #(
    .DATA_WIDTH(WIDTH_STAGE2),
    .OUT_WIDTH(WIDTH_PRODUCT1)
  ) u_multiplier1 (
    .clk(clk),
    .clk_gated(clk_multiplier1),
    .gate_open(open_multiplier1),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_re(stage2_re),
    .in_im(stage2_im),
    .in_cos(twiddle1_cos_q),
    .in_cos_triple(twiddle1_cos_triple_q),
    .in_sin(twiddle1_sin_q),
    .in_sin_triple(twiddle1_sin_triple_q),
    .out_re(product1_re),
    .out_im(product1_im)
  );

  // STAGE 3
  logic [WIDTH_STAGE3-1:0] stage3_re;
  logic [WIDTH_STAGE3-1:0] stage3_im;

  ric_fft_stage #(
    .IN_WIDTH(WIDTH_PRODUCT1),
    .OUT_WIDTH(WIDTH_STAGE3),
    .DELAY(8),
    .ROTATE(1'b0)
  ) u_stage3 (
    .clk(clk),
    .clk_gated(clk_stage3),
    .gate_open(open_stage3),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_frame_start(stage_frame_start[3]),
    .in_inverse(stage_inverse_q[2]),
    .in_butterfly(position_stage3[3]),
    .in_rotate(1'b0),
    .in_re(product1_re),
    .in_im(product1_im),
    .out_re(stage3_re),
    .out_im(stage3_im)
  );

  // STAGE 4
  logic [WIDTH_STAGE4-1:0] stage4_re;
  logic [WIDTH_STAGE4-1:0] stage4_im;

  ric_fft_stage #(
    .IN_WIDTH(WIDTH_STAGE3),
    .OUT_WIDTH(WIDTH_STAGE4),
    .DELAY(4),
    .ROTATE(1'b1)
  ) u_stage4 (
    .clk(clk),
    .clk_gated(clk_stage4),
    .gate_open(open_stage4),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_frame_start(stage_frame_start[4]),
    .in_inverse(stage_inverse_q[3]),
    .in_butterfly(position_stage4[2]),
    .in_rotate(position_stage4[3]),
    .in_re(stage3_re),
    .in_im(stage3_im),
    .out_re(stage4_re),
    .out_im(stage4_im)
  );

  // MULTIPLIER 2
  logic [15:0] cos2;
  logic [17:0] cos2_triple;
  logic [15:0] sin2;
  logic [17:0] sin2_triple;
  logic [15:0] twiddle2_cos_q;
  logic [17:0] twiddle2_cos_triple_q;
  logic [15:0] twiddle2_sin_q;
  logic [17:0] twiddle2_sin_triple_q;
  logic [WIDTH_PRODUCT2-1:0] product2_re;
  logic [WIDTH_PRODUCT2-1:0] product2_im;

  ric_twiddle_rom #(
    .ADDRESS_WIDTH(4)
  ) u_twiddle2 (
    .in_position(position_multiplier2),
    .out_cos(cos2),
    .out_cos_triple(cos2_triple),
    .out_sin(sin2),
    .out_sin_triple(sin2_triple)
  );

  always_ff @(posedge clk_multiplier2 or negedge rst_n) begin
    if (!rst_n) begin
      twiddle2_cos_q <= '0;
      twiddle2_cos_triple_q <= '0;
      twiddle2_sin_q <= '0;
      twiddle2_sin_triple_q <= '0;
    end else begin
      twiddle2_cos_q <= cos2;
      twiddle2_cos_triple_q <= cos2_triple;
      twiddle2_sin_q <= sin2;
      twiddle2_sin_triple_q <= sin2_triple;
    end
  end

  ric_complex_multiplier #(
    .DATA_WIDTH(WIDTH_STAGE4),
    .OUT_WIDTH(WIDTH_PRODUCT2)
  ) u_multiplier2 (
    .clk(clk),
    .clk_gated(clk_multiplier2),
    .gate_open(open_multiplier2),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_re(stage4_re),
    .in_im(stage4_im),
    .in_cos(twiddle2_cos_q),
    .in_cos_triple(twiddle2_cos_triple_q),
    .in_sin(twiddle2_sin_q),
    .in_sin_triple(twiddle2_sin_triple_q),
    .out_re(product2_re),
    .out_im(product2_im)
  );

  // STAGE 5
  logic [WIDTH_STAGE5-1:0] stage5_re;
  logic [WIDTH_STAGE5-1:0] stage5_im;

  ric_fft_stage #(
    .IN_WIDTH(WIDTH_PRODUCT2),
    .OUT_WIDTH(WIDTH_STAGE5),
    .DELAY(2),
    .ROTATE(1'b0)
  ) u_stage5 (
    .clk(clk),
    .clk_gated(clk_stage5),
    .gate_open(open_stage5),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_frame_start(stage_frame_start[5]),
    .in_inverse(stage_inverse_q[4]),
    .in_butterfly(position_stage5[1]),
    .in_rotate(1'b0),
    .in_re(product2_re),
    .in_im(product2_im),
    .out_re(stage5_re),
    .out_im(stage5_im)
  );

  // STAGE 6
  logic [WIDTH_STAGE6-1:0] stage6_re;
  logic [WIDTH_STAGE6-1:0] stage6_im;

  ric_fft_stage #(
    .IN_WIDTH(WIDTH_STAGE5),
    .OUT_WIDTH(WIDTH_STAGE6),
    .DELAY(1),
    .ROTATE(1'b1)
  ) u_stage6 (
    .clk(clk),
    .clk_gated(clk_stage6),
    .gate_open(open_stage6),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_frame_start(stage_frame_start[6]),
    .in_inverse(stage_inverse_q[5]),
    .in_butterfly(position_stage6[0]),
    .in_rotate(position_stage6[1]),
    .in_re(stage5_re),
    .in_im(stage5_im),
    .out_re(stage6_re),
    .out_im(stage6_im)
  );

  // RESULT FRAME
  // Mode and start mark of the point now in the stage 6 result register, which
  // the output register converts. The swap select is duplicated like a stage select.
  localparam int OUTPUT_COPIES = 4;

  logic [5:0] result_position_q;
  logic       result_started_q;
  (* keep *) logic result_swap_q [OUTPUT_COPIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_position_q <= '0;
      result_started_q <= 1'b0;
      result_inverse_q <= 1'b0;
    end else begin
      result_position_q <= position_result;
      if (position_result == 6'd0) begin
        result_started_q <= stage_started_q[6];
        result_inverse_q <= stage_inverse_q[6];
      end
    end
  end

  for (genvar c = 0; c < OUTPUT_COPIES; c++) begin : result_swap_copy
    always_ff @(posedge clk_result or negedge rst_n) begin
      if (!rst_n) begin
        result_swap_q[c] <= 1'b0;
      end else if (position_result == 6'd0) begin
        result_swap_q[c] <= stage_inverse_q[6];
      end
    end
  end

  // OUTPUT CONVERSION
  // Copies 0 and 1 select the I output bits, copies 2 and 3 the Q output bits.
  logic [WIDTH_STAGE6-1:0] unswapped_re;
  logic [WIDTH_STAGE6-1:0] unswapped_im;
  logic [15:0] saturated_re;
  logic [15:0] saturated_im;

  for (genvar i = 0; i < WIDTH_STAGE6; i++) begin : output_swap
    localparam int COPY = (i < WIDTH_STAGE6 / 2) ? 0 : 1;
    assign unswapped_re[i] = result_swap_q[COPY] ? stage6_im[i] : stage6_re[i];
    assign unswapped_im[i] = result_swap_q[2+COPY] ? stage6_re[i] : stage6_im[i];
  end

  ric_fft_output_saturate #(
    .ENGINE_WIDTH(ENGINE_WIDTH),
    .IN_WIDTH(WIDTH_STAGE6)
  ) u_saturate_re (
    .in_value(unswapped_re),
    .out_value(saturated_re)
  );

  ric_fft_output_saturate #(
    .ENGINE_WIDTH(ENGINE_WIDTH),
    .IN_WIDTH(WIDTH_STAGE6)
  ) u_saturate_im (
    .in_value(unswapped_im),
    .out_value(saturated_im)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_inverse <= 1'b0;
      out_index <= '0;
    end else begin
      out_start <= result_started_q & (result_position_q == 6'd0);
      out_inverse <= result_inverse_q;
      out_index <= {result_position_q[0], result_position_q[1], result_position_q[2],
                    result_position_q[3], result_position_q[4], result_position_q[5]};
    end
  end

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= saturated_re;
      out_im <= saturated_im;
    end
  end

  // verilator lint_off SYNCASYNCNET
  result_closed_holds_value: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !open_result |-> (saturated_re == out_re) && (saturated_im == out_im));
  // verilator lint_on SYNCASYNCNET

endmodule

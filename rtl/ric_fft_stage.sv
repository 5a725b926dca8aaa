// Radix-2 butterfly stage of the delay-feedback pipeline, with its feedback delay line.
module ric_fft_stage #(
  parameter int IN_WIDTH = 16,
  parameter int OUT_WIDTH = 17,
  parameter int DELAY = 32,
  parameter bit ROTATE = 1'b0          // -j rotation of the second half of each group
) (
  input  logic                 clk,              // free clock, for the checks
  input  logic                 clk_gated,        // clock of every register
  input  logic                 gate_open,
  input  logic                 rst_n,
  input  logic                 scan_en,          // for the checks
  input  logic                 test_mode,        // for the checks
  input  logic                 in_frame_start,   // next cycle brings point 0 of a frame
  input  logic                 in_inverse,       // mode of that frame
  input  logic                 in_butterfly,     // next cycle is a butterfly cycle
  input  logic                 in_rotate,        // next cycle rotates its input by -j
  input  logic [IN_WIDTH-1:0]  in_re,
  input  logic [IN_WIDTH-1:0]  in_im,
  output logic [OUT_WIDTH-1:0] out_re,
  output logic [OUT_WIDTH-1:0] out_im
);

  localparam int GROUPS = (OUT_WIDTH + 7) / 8;
  localparam int COPIES = 2 * GROUPS;
  localparam int SELECT_BUTTERFLY = 0;
  localparam int SELECT_INVERSE = 1;
  localparam int SELECT_BITS = ROTATE ? 3 : 2;   // the rotate select is the top bit

  // SELECT REGISTERS
  // One copy drives each group of eight bit slices of I and then of Q. The
  // copies are equal by design and must stay apart to keep the fan-out local.
  (* keep *) logic [SELECT_BITS-1:0] select_q [COPIES];

  for (genvar c = 0; c < COPIES; c++) begin : select_copy
    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        select_q[c] <= '0;
      end else begin
        select_q[c][SELECT_BUTTERFLY] <= in_butterfly;
        select_q[c][SELECT_INVERSE] <= in_frame_start ? in_inverse : select_q[c][SELECT_INVERSE];
        if (ROTATE) begin
          select_q[c][SELECT_BITS-1] <= in_rotate;
        end
      end
    end
  end

  // PER-BIT SELECTS
  logic [OUT_WIDTH-1:0] inverse_re;
  logic [OUT_WIDTH-1:0] inverse_im;
  logic [OUT_WIDTH-1:0] butterfly_re;
  logic [OUT_WIDTH-1:0] butterfly_im;
  logic [OUT_WIDTH-1:0] rotate_re;
  logic [OUT_WIDTH-1:0] rotate_im;

  for (genvar i = 0; i < OUT_WIDTH; i++) begin : slice_select
    assign inverse_re[i] = select_q[i/8][SELECT_INVERSE];
    assign inverse_im[i] = select_q[GROUPS+i/8][SELECT_INVERSE];
    assign butterfly_re[i] = select_q[i/8][SELECT_BUTTERFLY];
    assign butterfly_im[i] = select_q[GROUPS+i/8][SELECT_BUTTERFLY];
    if (ROTATE) begin : turn
      assign rotate_re[i] = select_q[i/8][SELECT_BITS-1];
      assign rotate_im[i] = select_q[GROUPS+i/8][SELECT_BITS-1];
    end else begin : straight
      assign rotate_re[i] = 1'b0;
      assign rotate_im[i] = 1'b0;
    end
  end

  // FEEDBACK OPERANDS
  logic [OUT_WIDTH-1:0] delay_re_q [DELAY];
  logic [OUT_WIDTH-1:0] delay_im_q [DELAY];
  logic [OUT_WIDTH-1:0] feedback_re;
  logic [OUT_WIDTH-1:0] feedback_im;
  logic [OUT_WIDTH-1:0] input_re;
  logic [OUT_WIDTH-1:0] input_im;
  logic [OUT_WIDTH-1:0] operand_re;
  logic [OUT_WIDTH-1:0] operand_im;

  assign feedback_re = delay_re_q[DELAY-1];
  assign feedback_im = delay_im_q[DELAY-1];
  assign input_re = OUT_WIDTH'($signed(in_re));
  assign input_im = OUT_WIDTH'($signed(in_im));

  // The -j rotation exchanges I and Q here, and the Q sum and difference swap below.
  assign operand_re = (rotate_re & input_im) | (~rotate_re & input_re);
  assign operand_im = (rotate_im & input_re) | (~rotate_im & input_im);

  // SUM AND DIFFERENCE
  // Forward frames add one before the halving shift, inverse frames keep the full word.
  logic round_re;
  logic round_im;
  logic [OUT_WIDTH:0] plus_re;
  logic [OUT_WIDTH:0] minus_re;
  logic [OUT_WIDTH:0] plus_im;
  logic [OUT_WIDTH:0] minus_im;
  logic [OUT_WIDTH:0] sum_re;
  logic [OUT_WIDTH:0] difference_re;
  logic [OUT_WIDTH:0] sum_im;
  logic [OUT_WIDTH:0] difference_im;

  assign round_re = ~inverse_re[0];
  assign round_im = ~inverse_im[0];
  assign plus_re = (OUT_WIDTH + 1)'($signed(feedback_re)) + (OUT_WIDTH + 1)'($signed(operand_re)) + (OUT_WIDTH + 1)'(round_re);
  assign minus_re = (OUT_WIDTH + 1)'($signed(feedback_re)) - (OUT_WIDTH + 1)'($signed(operand_re)) + (OUT_WIDTH + 1)'(round_re);
  assign plus_im = (OUT_WIDTH + 1)'($signed(feedback_im)) + (OUT_WIDTH + 1)'($signed(operand_im)) + (OUT_WIDTH + 1)'(round_im);
  assign minus_im = (OUT_WIDTH + 1)'($signed(feedback_im)) - (OUT_WIDTH + 1)'($signed(operand_im)) + (OUT_WIDTH + 1)'(round_im);

  assign sum_re = plus_re;
  assign difference_re = minus_re;
  assign sum_im = ({rotate_im[OUT_WIDTH-1], rotate_im} & minus_im) | (~{rotate_im[OUT_WIDTH-1], rotate_im} & plus_im);
  assign difference_im = ({rotate_im[OUT_WIDTH-1], rotate_im} & plus_im) | (~{rotate_im[OUT_WIDTH-1], rotate_im} & minus_im);

  // SCALING
  logic [OUT_WIDTH-1:0] scaled_sum_re;
  logic [OUT_WIDTH-1:0] scaled_difference_re;
  logic [OUT_WIDTH-1:0] scaled_sum_im;
  logic [OUT_WIDTH-1:0] scaled_difference_im;

  for (genvar i = 0; i < OUT_WIDTH; i++) begin : slice_scale
    assign scaled_sum_re[i] = inverse_re[i] ? sum_re[i] : sum_re[i+1];
    assign scaled_difference_re[i] = inverse_re[i] ? difference_re[i] : difference_re[i+1];
    assign scaled_sum_im[i] = inverse_im[i] ? sum_im[i] : sum_im[i+1];
    assign scaled_difference_im[i] = inverse_im[i] ? difference_im[i] : difference_im[i+1];
  end

  // OUTPUT AND DELAY LINE
  logic [OUT_WIDTH-1:0] result_re;
  logic [OUT_WIDTH-1:0] result_im;
  logic [OUT_WIDTH-1:0] store_re;
  logic [OUT_WIDTH-1:0] store_im;
  logic [OUT_WIDTH-1:0] result_re_q;
  logic [OUT_WIDTH-1:0] result_im_q;

  for (genvar i = 0; i < OUT_WIDTH; i++) begin : slice_route
    assign result_re[i] = butterfly_re[i] ? scaled_sum_re[i] : feedback_re[i];
    assign result_im[i] = butterfly_im[i] ? scaled_sum_im[i] : feedback_im[i];
    assign store_re[i] = butterfly_re[i] ? scaled_difference_re[i] : input_re[i];
    assign store_im[i] = butterfly_im[i] ? scaled_difference_im[i] : input_im[i];
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      result_re_q <= '0;
      result_im_q <= '0;
      for (int d = 0; d < DELAY; d++) begin
        delay_re_q[d] <= '0;
        delay_im_q[d] <= '0;
      end
    end else begin
      result_re_q <= result_re;
      result_im_q <= result_im;
      delay_re_q[0] <= store_re;
      delay_im_q[0] <= store_im;
      for (int d = 1; d < DELAY; d++) begin
        delay_re_q[d] <= delay_re_q[d-1];
        delay_im_q[d] <= delay_im_q[d-1];
      end
    end
  end

  assign out_re = result_re_q;
  assign out_im = result_im_q;

  // CLOSED GATE
  // While the gate is closed the stage must hold only zeros and receive zeros, so that a free clock
  // would load exactly what the registers hold. The selects may then be stale, which zero data hides.
  logic holds_zero;

  always_comb begin
    holds_zero = (in_re == '0) && (in_im == '0) && (result_re_q == '0) && (result_im_q == '0);
    for (int d = 0; d < DELAY; d++) begin
      holds_zero = holds_zero && (delay_re_q[d] == '0) && (delay_im_q[d] == '0);
    end
  end

  // verilator lint_off SYNCASYNCNET
  closed_holds_zero: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !gate_open |-> holds_zero);
  // verilator lint_on SYNCASYNCNET

  // NO WRAP
  // An inverse butterfly keeps the full sum, so its top two bits must agree.
  // The arguments are two-state, so registers that are still unknown before
  // the first reset edge are not checked.
  function automatic bit fits(bit check, bit [OUT_WIDTH:0] plus, bit [OUT_WIDTH:0] minus);
    return !check || (plus[OUT_WIDTH] == plus[OUT_WIDTH-1] && minus[OUT_WIDTH] == minus[OUT_WIDTH-1]);
  endfunction

  // Checked only while reset is released, since a random start state can hold any value before reset acts.
  no_wrap_re: assert property (@(posedge clk)
    !rst_n || scan_en || test_mode || fits(butterfly_re[0] & inverse_re[0], plus_re, minus_re));
  no_wrap_im: assert property (@(posedge clk)
    !rst_n || scan_en || test_mode || fits(butterfly_im[0] & inverse_im[0], plus_im, minus_im));

endmodule

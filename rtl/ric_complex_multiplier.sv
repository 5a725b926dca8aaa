// Two-cycle complex multiplier of a data point by a Q1.15 twiddle from ROM.
module ric_complex_multiplier #(
  parameter int DATA_WIDTH = 18,
  parameter int OUT_WIDTH = 19
) (
  input  logic                  clk,             // free clock, for the checks
  input  logic                  clk_gated,       // clock of every register
  input  logic                  gate_open,
  input  logic                  rst_n,
  input  logic                  scan_en,         // for the checks
  input  logic                  test_mode,       // for the checks
  input  logic [DATA_WIDTH-1:0] in_re,
  input  logic [DATA_WIDTH-1:0] in_im,
  input  logic [15:0]           in_cos,
  input  logic [17:0]           in_cos_triple,
  input  logic [15:0]           in_sin,
  input  logic [17:0]           in_sin_triple,
  output logic [OUT_WIDTH-1:0]  out_re,         // (re*cos - im*sin + 2^14) >>> 15
  output logic [OUT_WIDTH-1:0]  out_im          // (re*sin + im*cos + 2^14) >>> 15
);

  localparam int SUM_WIDTH = OUT_WIDTH + 15;
  localparam int ROWS = (DATA_WIDTH + 2) / 3;
  localparam int TOP_SHIFT = 3 * (ROWS - 1);

  // Rounding term and row sign corrections
  function automatic logic [SUM_WIDTH-1:0] row_constant();
    logic [SUM_WIDTH-1:0] value;
    value = SUM_WIDTH'(1) << 14;
    for (int k = 0; k < ROWS; k++) begin
      value = value - (SUM_WIDTH'(2) << (17 + 3 * k));
    end
    return value;
  endfunction

  localparam logic [SUM_WIDTH-1:0] ROW_CONSTANT = row_constant();

  // PARTIAL PRODUCTS
  // The I product negates the Booth digits of im instead of storing -sin.
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_re_cos;
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_im_sin;
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_re_sin;
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_im_cos;
  logic top_re_cos;
  logic top_im_sin;
  logic top_re_sin;
  logic top_im_cos;

  ric_booth_partial_products #(
    .DATA_WIDTH(DATA_WIDTH),
    .SUM_WIDTH(SUM_WIDTH)
  ) u_re_cos (
    .in_data(in_re),
    .in_negate(1'b0),
    .in_multiplicand(in_cos),
    .in_triple(in_cos_triple),
    .out_rows(rows_re_cos),
    .out_top_negative(top_re_cos)
  );

  ric_booth_partial_products #(
    .DATA_WIDTH(DATA_WIDTH),
    .SUM_WIDTH(SUM_WIDTH)
  ) u_im_sin (
    .in_data(in_im),
    .in_negate(1'b1),
    .in_multiplicand(in_sin),
    .in_triple(in_sin_triple),
    .out_rows(rows_im_sin),
    .out_top_negative(top_im_sin)
  );

  ric_booth_partial_products #(
    .DATA_WIDTH(DATA_WIDTH),
    .SUM_WIDTH(SUM_WIDTH)
  ) u_re_sin (
    .in_data(in_re),
    .in_negate(1'b0),
    .in_multiplicand(in_sin),
    .in_triple(in_sin_triple),
    .out_rows(rows_re_sin),
    .out_top_negative(top_re_sin)
  );

  ric_booth_partial_products #(
    .DATA_WIDTH(DATA_WIDTH),
    .SUM_WIDTH(SUM_WIDTH)
  ) u_im_cos (
    .in_data(in_im),
    .in_negate(1'b0),
    .in_multiplicand(in_cos),
    .in_triple(in_cos_triple),
    .out_rows(rows_im_cos),
    .out_top_negative(top_im_cos)
  );

  // CARRY-SAVE TREES
  // The +1 of both top rows is added to the constant row, which already holds the rounding term and
  // the sign corrections.
  logic [SUM_WIDTH-1:0] constant_re;
  logic [SUM_WIDTH-1:0] constant_im;
  logic [2*ROWS:0][SUM_WIDTH-1:0] tree_rows_re;
  logic [2*ROWS:0][SUM_WIDTH-1:0] tree_rows_im;
  logic [SUM_WIDTH-1:0] tree_sum_re;
  logic [SUM_WIDTH-1:0] tree_sum_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] tree_carry_re;  // bit 0 of a carry row is always zero
  logic [SUM_WIDTH-1:0] tree_carry_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign constant_re = ROW_CONSTANT + ((SUM_WIDTH'(top_re_cos) + SUM_WIDTH'(top_im_sin)) << TOP_SHIFT);
  assign constant_im = ROW_CONSTANT + ((SUM_WIDTH'(top_re_sin) + SUM_WIDTH'(top_im_cos)) << TOP_SHIFT);
  assign tree_rows_re = {constant_re, rows_im_sin, rows_re_cos};
  assign tree_rows_im = {constant_im, rows_im_cos, rows_re_sin};

  ric_carry_save_tree #(
    .ROWS(2 * ROWS + 1),
    .WIDTH(SUM_WIDTH)
  ) u_tree_re (
    .in_rows(tree_rows_re),
    .out_sum(tree_sum_re),
    .out_carry(tree_carry_re)
  );

  ric_carry_save_tree #(
    .ROWS(2 * ROWS + 1),
    .WIDTH(SUM_WIDTH)
  ) u_tree_im (
    .in_rows(tree_rows_im),
    .out_sum(tree_sum_im),
    .out_carry(tree_carry_im)
  );

  // TREE REGISTERS
  logic [SUM_WIDTH-1:0] tree_sum_re_q;
  logic [SUM_WIDTH-1:1] tree_carry_re_q;
  logic [SUM_WIDTH-1:0] tree_sum_im_q;
  logic [SUM_WIDTH-1:1] tree_carry_im_q;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      tree_sum_re_q <= '0;
      tree_carry_re_q <= '0;
      tree_sum_im_q <= '0;
      tree_carry_im_q <= '0;
    end else begin
      tree_sum_re_q <= tree_sum_re;
      tree_carry_re_q <= tree_carry_re[SUM_WIDTH-1:1];
      tree_sum_im_q <= tree_sum_im;
      tree_carry_im_q <= tree_carry_im[SUM_WIDTH-1:1];
    end
  end

  // FINAL ADDERS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] total_re;       // bits 14:0 only carry into bit 15
  logic [SUM_WIDTH-1:0] total_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [OUT_WIDTH-1:0] product_re_q;
  logic [OUT_WIDTH-1:0] product_im_q;

  ric_sklansky_adder #(
    .WIDTH(SUM_WIDTH)
  ) u_adder_re (
    .in_a(tree_sum_re_q),
    .in_b({tree_carry_re_q, 1'b0}),
    .in_carry(1'b0),
    .out_sum(total_re)
  );

  ric_sklansky_adder #(
    .WIDTH(SUM_WIDTH)
  ) u_adder_im (
    .in_a(tree_sum_im_q),
    .in_b({tree_carry_im_q, 1'b0}),
    .in_carry(1'b0),
    .out_sum(total_im)
  );

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      product_re_q <= '0;
      product_im_q <= '0;
    end else begin
      product_re_q <= total_re[SUM_WIDTH-1:15];
      product_im_q <= total_im[SUM_WIDTH-1:15];
    end
  end

  assign out_re = product_re_q;
  assign out_im = product_im_q;

  // CLOSED GATE
  // While the gate is closed the input and the product must be zero, and the tree registers must
  // give a zero product. They hold either their reset value or the fixed pattern of zero data, and
  // both round to zero, so a free clock would load the same product.
  logic holds_value;

  assign holds_value = (in_re == '0) && (in_im == '0) && (product_re_q == '0) && (product_im_q == '0)
                    && (total_re[SUM_WIDTH-1:15] == '0) && (total_im[SUM_WIDTH-1:15] == '0);

  // verilator lint_off SYNCASYNCNET
  closed_holds_value: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !gate_open |-> holds_value);
  // verilator lint_on SYNCASYNCNET

  // NO WRAP
  // The rounded products must fit OUT_WIDTH bits, checked on the exact values.
  // The arithmetic is two-state, so unknown inputs before reset pass.
  function automatic logic fits(logic [DATA_WIDTH-1:0] a, logic [15:0] b, logic [DATA_WIDTH-1:0] c, logic [15:0] d, logic subtract);
    longint first;
    longint second;
    longint exact;
    first = longint'($signed(a)) * longint'($signed(b));
    second = longint'($signed(c)) * longint'($signed(d));
    exact = (first + (subtract ? -second : second) + 64'sd16384) >>> 15;
    return exact >= -(64'sd1 <<< (OUT_WIDTH - 1)) && exact < (64'sd1 <<< (OUT_WIDTH - 1));
  endfunction

  no_wrap_re: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    fits(in_re, in_cos, in_im, in_sin, 1'b1));
  no_wrap_im: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    fits(in_re, in_sin, in_im, in_cos, 1'b0));

endmodule

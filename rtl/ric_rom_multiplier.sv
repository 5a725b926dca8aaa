// Two-cycle radix-8 Booth multiplier of a data word by a Q1.15 ROM value.
module ric_rom_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_data,          // signed, Booth recoded
  input  logic [15:0] in_rom,           // signed Q1.15 multiplicand
  input  logic [17:0] in_rom_triple,    // 3 x in_rom, from the ROM
  output logic [15:0] out_product       // (in_data * in_rom + 2^14) >>> 15
);

  // The result is exact for every operand pair except in_data = in_rom = -32768.

  localparam int SUM_WIDTH = 31;
  localparam int ROWS = 6;
  localparam int TOP_SHIFT = 3 * (ROWS - 1);

  // Rounding term and the sign corrections of every row. Its bit 15 is zero,
  // so the +1 of a negative top row is ORed in there.
  function automatic logic [SUM_WIDTH-1:0] row_constant();
    logic [SUM_WIDTH-1:0] value;
    value = SUM_WIDTH'(1) << 14;
    for (int k = 0; k < ROWS; k++) begin
      value = value - (SUM_WIDTH'(1) << (17 + 3 * k));
    end
    return value;
  endfunction

  localparam logic [SUM_WIDTH-1:0] ROW_CONSTANT = row_constant();

  logic [ROWS-1:0][SUM_WIDTH-1:0] partial_rows;
  logic top_negative;
  logic [ROWS:0][SUM_WIDTH-1:0] tree_rows;
  logic [SUM_WIDTH-1:0] tree_sum;
  logic [SUM_WIDTH-1:0] tree_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] lower_total;             // only bit 15, the carry out, is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] upper_sum_q;             // bit k carries the weight of product bit k
  logic [15:0] upper_carry_q;
  logic lower_carry_q;
  logic [15:0] product;

  // PARTIAL PRODUCTS
  ric_booth_partial_products #(
    .DATA_WIDTH(16),
    .SUM_WIDTH(SUM_WIDTH)
  ) u_partial_products (
    .in_data(in_data),
    .in_negate(1'b0),
    .in_multiplicand(in_rom),
    .in_triple(in_rom_triple),
    .out_rows(partial_rows),
    .out_top_negative(top_negative)
  );

  // CARRY-SAVE TREE
  assign tree_rows = {ROW_CONSTANT | (SUM_WIDTH'(top_negative) << TOP_SHIFT), partial_rows};

  ric_carry_save_tree #(
    .ROWS(ROWS + 1),
    .WIDTH(SUM_WIDTH)
  ) u_tree (
    .in_rows(tree_rows),
    .out_sum(tree_sum),
    .out_carry(tree_carry)
  );

  // LOWER CARRY
  // Bits 14:0 of the sum only carry into bit 15, so the first cycle resolves that carry and registers it
  // beside the upper halves of the sum and carry words.
  ric_sklansky_adder #(
    .WIDTH(16)
  ) u_lower_adder (
    .in_a({1'b0, tree_sum[14:0]}),
    .in_b({1'b0, tree_carry[14:0]}),
    .in_carry(1'b0),
    .out_sum(lower_total)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_sum_q <= '0;
      upper_carry_q <= '0;
      lower_carry_q <= 1'b0;
    end else begin
      upper_sum_q <= tree_sum[30:15];
      upper_carry_q <= tree_carry[30:15];
      lower_carry_q <= lower_total[15];
    end
  end

  // FINAL ADDER
  ric_sklansky_adder #(
    .WIDTH(16)
  ) u_adder (
    .in_a(upper_sum_q),
    .in_b(upper_carry_q),
    .in_carry(lower_carry_q),
    .out_sum(product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_product <= '0;
    end else begin
      out_product <= product;
    end
  end

endmodule

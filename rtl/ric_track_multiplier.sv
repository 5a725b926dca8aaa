// Three-stage radix-8 Booth multiplier for the update and fit pass of the ridge tracker.
module ric_track_multiplier #(
  parameter logic [31:0] ADDEND_MASK = '1   // addend register bits that are kept
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] multiplicand,   // signed
  input  logic [19:0] multiplier,     // unsigned
  input  logic [31:0] addend,         // rounding constant
  output logic [31:0] product         // modulo 2^32, three cycles after the operands
);

  localparam int DIGITS = 7;
  localparam int WIDTH = 32;

  // STAGE 1: TRIPLE
  logic [25:0] single_extended;
  logic [25:0] triple;
  logic [23:0] stage1_single;
  logic [25:0] stage1_triple;
  logic [20:0] stage1_multiplier;
  logic [31:0] stage1_addend;

  assign single_extended = {{2{multiplicand[23]}}, multiplicand};

  ric_sklansky_adder #(
    .WIDTH (26)
  ) u_triple_adder (
    .in_a     (single_extended),
    .in_b     ({single_extended[24:0], 1'b0}),
    .in_carry (1'b0),
    .out_sum  (triple)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_single <= '0;
      stage1_triple <= '0;
      stage1_multiplier <= '0;
      stage1_addend <= '0;
    end else begin
      stage1_single <= multiplicand;
      stage1_triple <= triple;
      stage1_multiplier <= {1'b0, multiplier};
      stage1_addend <= addend;
    end
  end

  // STAGE 2: BOOTH ROWS
  // A negative digit takes the inverted multiple and a one at the row's lowest bit. That one goes into
  // the free low bits of the next row (the last digit's into a row of its own), so no row is negated
  // with a carry-propagate adder.
  logic [21:0] recode;
  logic [DIGITS-1:0] negative;
  logic [DIGITS-1:0][26:0] multiple;
  logic [DIGITS-1:0][WIDTH-1:0] extended;
  logic [DIGITS-1:0][WIDTH-1:0] rows;

  assign recode = {stage1_multiplier, 1'b0};

  for (genvar d = 0; d < DIGITS; d++) begin : digit
    always_comb begin
      case (recode[3*d +: 4])
        4'b0001, 4'b0010, 4'b1101, 4'b1110: multiple[d] = {{3{stage1_single[23]}}, stage1_single};
        4'b0011, 4'b0100, 4'b1011, 4'b1100: multiple[d] = {{2{stage1_single[23]}}, stage1_single, 1'b0};
        4'b0101, 4'b0110, 4'b1001, 4'b1010: multiple[d] = {stage1_triple[25], stage1_triple};
        4'b0111, 4'b1000:                   multiple[d] = {stage1_single[23], stage1_single, 2'b00};
        default:                            multiple[d] = '0;
      endcase
    end

    assign negative[d] = recode[3*d+3];
    assign extended[d] = {{(WIDTH-27){multiple[d][26]}}, multiple[d]} << (3 * d);

    if (d == 0) begin : first_row
      assign rows[d] = negative[d] ? ~extended[d] : extended[d];
    end else begin : next_row
      assign rows[d] = (negative[d] ? ~extended[d] & ~WIDTH'((1 << (3 * d)) - 1) : extended[d])
                     | WIDTH'(negative[d-1]) << (3 * d - 3);
    end
  end

  // CARRY-SAVE TREE
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  ric_carry_save_tree #(
    .ROWS  (DIGITS + 2),
    .WIDTH (WIDTH)
  ) u_tree (
    .in_rows   ({WIDTH'(negative[DIGITS-1]) << (3 * DIGITS - 3), stage1_addend, rows}),
    .out_sum   (tree_sum),
    .out_carry (tree_carry)
  );

  logic [WIDTH-1:0] stage2_sum;
  logic [WIDTH-1:0] stage2_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_sum <= '0;
      stage2_carry <= '0;
    end else begin
      stage2_sum <= tree_sum;
      stage2_carry <= tree_carry;
    end
  end

  // STAGE 3: FINAL ADDER
  logic [WIDTH-1:0] total;

  ric_sklansky_adder #(
    .WIDTH (WIDTH)
  ) u_final_adder (
    .in_a     (stage2_sum),
    .in_b     (stage2_carry),
    .in_carry (1'b0),
    .out_sum  (total)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= total;
    end
  end

endmodule

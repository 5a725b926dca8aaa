// Three-stage radix-8 Booth multiplier for the update and fit pass of the ridge tracker.
module ric_track_multiplier #(
  parameter logic [31:0] ADDEND_MASK = '1   // addend bits that can be set, the others are taken as zero
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,        // for the checks
  input  logic        test_mode,      // for the checks
  input  logic [23:0] multiplicand,   // signed
  input  logic [19:0] multiplier,     // unsigned
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] addend,         // rounding constant, inside ADDEND_MASK
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] product         // modulo 2^32, three cycles after the operands
);

  localparam int DIGITS = 7;
  localparam int WIDTH = 32;

  // Bits of the tree's carry word that can be one, found by reducing the bits that each row can hold
  // in the same groups of three as the tree. The others are zero from any state, so they are not
  // registered.
  function automatic logic [WIDTH-1:0] carry_reach();
    logic [WIDTH-1:0] rows [DIGITS+2];
    logic [WIDTH-1:0] next [DIGITS+2];
    int count;
    int groups;
    rows[0] = '1;
    for (int d = 1; d < DIGITS; d++) begin
      rows[d] = (WIDTH'('1) << (3 * d)) | (WIDTH'(1) << (3 * d - 3));
    end
    rows[DIGITS] = ADDEND_MASK;
    rows[DIGITS+1] = WIDTH'(1) << (3 * DIGITS - 3);
    count = DIGITS + 2;
    while (count > 2) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = rows[3*g] | rows[3*g+1] | rows[3*g+2];
        next[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
      end
      for (int r = 0; r < count % 3; r++) begin
        next[2*groups+r] = rows[3*groups+r];
      end
      count = 2 * groups + count % 3;
      for (int r = 0; r < count; r++) begin
        rows[r] = next[r];
      end
    end
    return rows[1];
  endfunction

  localparam logic [WIDTH-1:0] CARRY_MASK = carry_reach();

  // STAGE 1: TRIPLE
  // Bit 0 and the sign of X are those of 3X, so only the middle bits of X are registered.
  logic [25:0] single_extended;
  logic [25:0] triple;
  logic [22:1] stage1_single;
  logic [25:0] stage1_triple;
  logic [19:0] stage1_multiplier;
  logic [31:0] stage1_addend;
  logic [23:0] single;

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
    end else begin
      stage1_single <= multiplicand[22:1];
      stage1_triple <= triple;
      stage1_multiplier <= multiplier;
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : addend_bit
    if (ADDEND_MASK[i]) begin : kept
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage1_addend[i] <= 1'b0;
        end else begin
          stage1_addend[i] <= addend[i];
        end
      end
    end else begin : zero
      assign stage1_addend[i] = 1'b0;
    end
  end

  assign single = {stage1_triple[25], stage1_single, stage1_triple[0]};

  // STAGE 2: BOOTH ROWS
  // A negative digit takes the inverted multiple and a one at the row's lowest bit. That one goes into
  // the free low bits of the next row (the last digit's into a row of its own), so no row is negated
  // with a carry-propagate adder.
  logic [21:0] recode;
  logic [DIGITS-1:0] negative;
  logic [DIGITS-1:0][26:0] multiple;
  logic [DIGITS-1:0][WIDTH-1:0] extended;
  logic [DIGITS-1:0][WIDTH-1:0] rows;

  assign recode = {1'b0, stage1_multiplier, 1'b0};

  for (genvar d = 0; d < DIGITS; d++) begin : digit
    always_comb begin
      case (recode[3*d +: 4])
        4'b0001, 4'b0010, 4'b1101, 4'b1110: multiple[d] = {{3{single[23]}}, single};
        4'b0011, 4'b0100, 4'b1011, 4'b1100: multiple[d] = {{2{single[23]}}, single, 1'b0};
        4'b0101, 4'b0110, 4'b1001, 4'b1010: multiple[d] = {stage1_triple[25], stage1_triple};
        4'b0111, 4'b1000:                   multiple[d] = {single[23], single, 2'b00};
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
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0] tree_carry;       // zero outside CARRY_MASK
  // verilator lint_on UNUSEDSIGNAL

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
    end else begin
      stage2_sum <= tree_sum;
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : carry_bit
    if (CARRY_MASK[i]) begin : kept
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage2_carry[i] <= 1'b0;
        end else begin
          stage2_carry[i] <= tree_carry[i];
        end
      end
    end else begin : zero
      assign stage2_carry[i] = 1'b0;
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

  // CHECKS
  // verilator lint_off SYNCASYNCNET
  addend_inside_mask : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    (addend & ~ADDEND_MASK) == '0);

  carry_inside_mask : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    (tree_carry & ~CARRY_MASK) == '0);
  // verilator lint_on SYNCASYNCNET

endmodule

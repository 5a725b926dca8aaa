// Unit bench of the tracker multiplier on random and extreme operands.
module multiplier_tb #(
  parameter bit ADDEND_OUTSIDE = 1'b0   // set drives addend bits outside the tracker's mask, to show that the check fails
);

  // The tracker's addends are 0, 128, 2^16 and 2^17.
  localparam logic [31:0] TRACKER_MASK = 32'h0003_0080;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [23:0] multiplicand;
  logic [19:0] multiplier;
  logic [31:0] addend;
  logic [31:0] masked_addend;
  logic [31:0] product;
  logic [31:0] masked_product;
  logic [31:0] expected [4];
  logic [31:0] masked_expected [4];
  int errors = 0;

  always #5 clk = ~clk;

  ric_track_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .addend       (addend),
    .product      (product)
  );

  ric_track_multiplier #(
    .ADDEND_MASK (TRACKER_MASK)
  ) u_masked_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .addend       (masked_addend),
    .product      (masked_product)
  );

  initial begin
    multiplicand = '0;
    multiplier = '0;
    addend = '0;
    masked_addend = '0;
    #1 rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < 20003; n++) begin
      @(negedge clk);
      if (n >= 3 && product != expected[n % 4]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH %h, expected %h", product, expected[n % 4]);
        end
      end
      if (n >= 3 && masked_product != masked_expected[n % 4]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH masked %h, expected %h", masked_product, masked_expected[n % 4]);
        end
      end
      case (n % 8)
        0: multiplicand = 24'h800000;
        1: multiplicand = 24'h7fffff;
        default: multiplicand = 24'($urandom);
      endcase
      multiplier = (n % 5 == 0) ? 20'hfffff : 20'($urandom);
      addend = (n % 3 == 0) ? 32'd0 : 32'($urandom);
      case (n % 6)
        0: masked_addend = 32'd0;
        1: masked_addend = 32'd128;
        2: masked_addend = 32'd1 << 16;
        3: masked_addend = 32'd1 << 17;
        default: masked_addend = 32'($urandom) & TRACKER_MASK;
      endcase
      if (ADDEND_OUTSIDE && (n % 7 == 0)) begin
        masked_addend = masked_addend | 32'd1;
      end
      expected[(n + 3) % 4] = 32'(longint'($signed(multiplicand)) * longint'(multiplier) + longint'(addend));
      masked_expected[(n + 3) % 4] = 32'(longint'($signed(multiplicand)) * longint'(multiplier)
                                     + longint'(masked_addend));
    end
    if (errors != 0) begin
      $fatal(1, "MULTIPLIER UNIT FAIL: %0d mismatches", errors);
    end
    $display("MULTIPLIER UNIT PASS");
    $finish;
  end

endmodule

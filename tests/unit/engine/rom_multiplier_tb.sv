// Self-check of the ROM multiplier against the rounded exact product.
module rom_multiplier_tb #(
  parameter int TRIPLE_OFFSET = 0     // nonzero feeds a wrong 3X to show that the check fails
);

  localparam int RANDOM_COUNT = 200000;
  localparam int WINDOW_COUNT = 64 * 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] data;
  logic [15:0] rom;
  logic [17:0] rom_triple;
  logic [15:0] product;

  logic [15:0] expected [3];
  logic        expected_valid [3];
  int          errors = 0;
  int          checked = 0;

  // Every window value with its stored 3X, against every data word.
  logic [5:0]  window_index;
  logic [15:0] window_value;
  logic [17:0] window_triple;

  ric_window_rom u_window_rom (
    .index        (window_index),
    .value        (window_value),
    .value_triple (window_triple)
  );

  ric_rom_multiplier u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(data),
    .in_rom(rom),
    .in_rom_triple(rom_triple),
    .out_product(product)
  );

  always #5 clk = ~clk;

  function automatic logic [15:0] reference(logic [15:0] a, logic [15:0] b);
    longint full;
    full = (longint'($signed(a)) * longint'($signed(b)) + 64'sd16384) >>> 15;
    return full[15:0];
  endfunction

  // CORNERS
  localparam int CORNER_COUNT = 22;
  localparam logic [15:0] CORNERS [CORNER_COUNT] = '{
    16'h8000, 16'h8001, 16'h8002, 16'hC000, 16'hBFFF, 16'hFFFF, 16'hFFFE, 16'h0000,
    16'h0001, 16'h0002, 16'h0003, 16'h3FFF, 16'h4000, 16'h7FFE, 16'h7FFF, 16'h5555,
    16'hAAAA, 16'h2492, 16'hDB6E, 16'h0007, 16'hFFF9, 16'h7FF8
  };

  task automatic apply(logic [15:0] a, logic [15:0] b, logic check);
    @(negedge clk);
    data = a;
    rom = b;
    rom_triple = 18'(3 * $signed(b) + TRIPLE_OFFSET);
    expected[0] = reference(a, b);
    expected_valid[0] = check;
  endtask

  always @(posedge clk) begin
    expected[1] <= expected[0];
    expected_valid[1] <= expected_valid[0];
    expected[2] <= expected[1];
    expected_valid[2] <= expected_valid[1];
    if (expected_valid[2]) begin
      checked++;
      if (product !== expected[2]) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH product %h expected %h", product, expected[2]);
        end
      end
    end
  end

  initial begin
    data = '0;
    rom = '0;
    rom_triple = '0;
    for (int i = 0; i < 3; i++) begin
      expected[i] = '0;
      expected_valid[i] = 1'b0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < CORNER_COUNT; i++) begin
      for (int j = 0; j < CORNER_COUNT; j++) begin
        // The one pair outside the exact range.
        apply(CORNERS[i], CORNERS[j], !(CORNERS[i] == 16'h8000 && CORNERS[j] == 16'h8000));
      end
    end
    for (int i = 0; i < RANDOM_COUNT; i++) begin
      apply(16'($urandom), 16'($urandom), 1'b1);
    end
    for (int i = 0; i < 64; i++) begin
      window_index = 6'(i);
      for (int j = 0; j < 65536; j++) begin
        apply(16'(j), window_value, 1'b1);
        rom_triple = window_triple + 18'(TRIPLE_OFFSET);
      end
    end
    apply(16'h0000, 16'h0000, 1'b0);
    repeat (4) @(posedge clk);

    $display("checked %0d products, %0d errors", checked, errors);
    if (errors == 0 && checked == CORNER_COUNT * CORNER_COUNT - 1 + RANDOM_COUNT + WINDOW_COUNT) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule

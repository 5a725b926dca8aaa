// Memory test slice of one SRAM macro: selection, pattern decode, read compare and failure record.
module ric_memory_test_slice (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic                         selected,       // this macro's bit of the test selection
  input  ric_pkg::ric_test_operation_t operation,
  output ric_pkg::ric_test_result_t    result,

  // BIST PINS
  output logic                         test_select,    // BIST_EN
  output logic                         test_write,     // port A write, or the single port's
  output logic                         test_read,      // port B read, or the single port's
  output logic                         test_capture,   // DOUT is captured at the next edge
  output logic [7:0]                   test_address,
  output logic [31:0]                  test_data,
  output logic [31:0]                  test_mask,      // 1 writes the bit
  input  logic [31:0]                  read_data       // capture register, two cycles after the read
);

  import ric_pkg::*;

  logic        failed_q;
  logic [7:0]  fail_address_q;
  logic [4:0]  fail_bit_q;
  logic        clk_record;

  // SELECTION
  assign test_select = operation.select && selected;
  assign test_write = operation.write && selected;
  assign test_read = operation.read && selected;
  assign test_capture = operation.capture && selected;
  assign test_address = operation.address;
  assign test_data = test_pattern(operation.data_code);
  assign test_mask = test_pattern(operation.mask_code);

  // COMPARE
  logic [31:0] expected;
  logic [31:0] mismatch;
  logic [4:0]  lowest_bit;
  logic        clear;
  logic        compare;
  logic        record_enable;
  logic        record_load;

  always_comb begin
    expected = test_pattern(operation.expect_code);
    if (operation.inject_now) begin
      expected[operation.inject_bit] = !expected[operation.inject_bit];
    end
  end

  assign mismatch = read_data ^ expected;

  always_comb begin
    lowest_bit = '0;
    for (int b = 31; b >= 0; b--) begin
      if (mismatch[b]) begin
        lowest_bit = 5'(b);
      end
    end
  end

  assign clear = operation.start && selected;
  assign compare = operation.compare && selected;
  assign record_enable = clear || compare;
  assign record_load = compare && (mismatch != '0) && !failed_q;

  // CLOCK GATE
  // Open only in the cycles that may load the record, so it holds while the block runs.
  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_enable || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_record)
  );
  // verilator lint_on SYNCASYNCNET

  // RECORD
  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      failed_q <= 1'b0;
      fail_address_q <= '0;
      fail_bit_q <= '0;
    end else if (clear) begin
      failed_q <= 1'b0;
      fail_address_q <= '0;
      fail_bit_q <= '0;
    end else if (record_load) begin
      failed_q <= 1'b1;
      fail_address_q <= operation.compare_address;
      fail_bit_q <= lowest_bit;
    end
  end

  assign result = '{
    failed:       failed_q,
    fail_address: fail_address_q,
    fail_bit:     fail_bit_q
  };

  // CHECKS
  // A port never reads and writes in one cycle, the record changes only at a start or a compare of this macro,
  // and a closed gate means the free clock would load nothing either.
  // verilator lint_off SYNCASYNCNET
  write_or_read : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !(test_write && test_read)
  );

  record_at_compare : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !$stable(result) |-> $past(selected && (operation.start || operation.compare))
  );

  closed_gate_holds : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !record_enable |-> !clear && !record_load
  );
  // verilator lint_on SYNCASYNCNET

endmodule

// Single-port 256x32 SRAM macro with one access a cycle and registered read data.
module ric_sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_rst_n,      // not held by the memory test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  address,

  // WRITE
  input  logic        write_enable,
  input  logic [31:0] write_data,

  // READ
  input  logic        read_strobe,     // a read slot: read_data is replaced three cycles later
  input  logic        read_enable,     // with read_strobe: access the macro, else read_data becomes zero
  output logic [31:0] read_data,

  // MEMORY TEST
  input  logic                         test_selected,
  input  ric_pkg::ric_test_operation_t test_operation,
  output ric_pkg::ric_test_result_t    test_result
);

  logic [31:0] dout;
  logic [31:0] dout_capture_q;   // at the macro pins
  logic [1:0]  strobe_q;
  logic [1:0]  enable_q;
  logic [31:0] gather_q;
  logic        gather_live_q;     // gather_q holds a word read from the macro
  logic        clk_capture;
  logic        clk_gather;
  logic        capture_enable;
  logic        gather_enable;
  logic        test_select;
  logic        test_write;
  logic        test_read;
  logic        test_capture;
  logic [7:0]  test_address;
  logic [31:0] test_data;
  logic [31:0] test_mask;
  logic        bist_enable;
  logic        bist_write;
  logic        bist_read;

  // MEMORY TEST
  ric_memory_test_slice u_test (
    .clk          (clk),
    .rst_n        (test_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .selected     (test_selected),
    .operation    (test_operation),
    .result       (test_result),
    .test_select  (test_select),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_capture (test_capture),
    .test_address (test_address),
    .test_data    (test_data),
    .test_mask    (test_mask),
    .read_data    (dout_capture_q)
  );

  // The BIST pins take the macro over during a test and during scan shift. In shift the macro is held idle,
  // so the chains can't write an array whatever they shift through the registers in front of it.
  assign bist_enable = test_select || scan_en;
  assign bist_write = test_write && !scan_en;
  assign bist_read = test_read && !scan_en;

  // MACRO
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable || read_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_write || bist_read),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (test_address),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   (test_mask)
  );

  // CLOCK GATES
  // The capture register loads only in the cycle after a read, and the gather only when it takes a word
  // or clears one. A gather that already holds zero is left closed in a read slot without a read.
  assign capture_enable = enable_q[0] || test_capture;
  assign gather_enable = strobe_q[1] && (enable_q[1] || gather_live_q);

  // The gates are also open during the core reset. Simulators apply the asynchronous reset only at
  // its edge, and a register behind a closed gate would otherwise keep its power-up value when the
  // reset is already asserted at time 0.
  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable || !test_rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_capture)
  );

  ric_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (gather_enable || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_gather)
  );
  // verilator lint_on SYNCASYNCNET

  // DOUT CAPTURE
  // Read data arrives late in the cycle after the read, so nothing may stand between the pin and
  // this register. The gate is on its clock only. The memory test compares at this register too, so it
  // is reset by the test reset, which a test does not hold.
  always_ff @(posedge clk_capture or negedge test_rst_n) begin
    if (!test_rst_n) begin
      dout_capture_q <= '0;
    end else begin
      dout_capture_q <= dout;
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= '0;
      enable_q <= '0;
    end else begin
      strobe_q <= {strobe_q[0], read_strobe};
      enable_q <= {enable_q[0], read_strobe && read_enable};
    end
  end

  // GATHER
  always_ff @(posedge clk_gather or negedge rst_n) begin
    if (!rst_n) begin
      gather_q <= '0;
      gather_live_q <= 1'b0;
    end else begin
      gather_q <= enable_q[1] ? dout_capture_q : '0;
      gather_live_q <= enable_q[1];
    end
  end

  assign read_data = gather_q;

  // ACCESS CONFLICT
  // A write-through read would return the word being written, which no user of this ring wants. The
  // assertion samples rst_n synchronously, which lint reports and which is harmless here.
  // verilator lint_off SYNCASYNCNET
  read_write_conflict : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !(write_enable && read_enable)
  );
  // verilator lint_on SYNCASYNCNET

  // MEMORY TEST
  // A test runs only while the pipeline is held in reset, so no functional access meets a test access. With
  // test_mode the pipeline leaves its reset at once, while the sequence keeps BIST_EN for its idle cycle.
  // verilator lint_off SYNCASYNCNET
  functional_idle_in_test : assert property (
    @(posedge clk) disable iff (!test_rst_n || scan_en || test_mode)
    test_write || test_read |-> !write_enable && !read_enable
  );
  // verilator lint_on SYNCASYNCNET

  // GATED READ PATH
  // A captured word is gathered only in the cycle after its capture, so it always equals the read data
  // of the cycle after the read. A closed gather gate in a read slot means the free clock would load
  // the zero that the register already holds.
  // verilator lint_off SYNCASYNCNET
  capture_after_read : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    strobe_q[1] && enable_q[1] |-> dout_capture_q == $past(dout)
  );

  gather_closed_holds : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    strobe_q[1] && !gather_enable |-> !enable_q[1] && (gather_q == '0)
  );
  // verilator lint_on SYNCASYNCNET

endmodule

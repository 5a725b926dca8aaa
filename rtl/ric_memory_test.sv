// March test engine of one SRAM macro, driving the macro's BIST pins.
module ric_memory_test (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  ric_pkg::ric_test_command_t command,
  output ric_pkg::ric_test_result_t  result,

  // BIST PINS
  output logic                       test_select,    // BIST_EN
  output logic                       test_write,     // port A write, or the single port's
  output logic                       test_read,      // port B read, or the single port's
  output logic                       test_capture,   // DOUT is captured at the next edge
  output logic [7:0]                 test_address,
  output logic [31:0]                test_data,
  output logic [31:0]                test_mask,      // 1 writes the bit
  input  logic [31:0]                read_data       // capture register, two cycles after the read
);

  // DATA PATTERNS
  localparam logic [1:0] ZEROS = 2'd0;
  localparam logic [1:0] ONES = 2'd1;
  localparam logic [1:0] EVEN = 2'd2;
  localparam logic [1:0] ODD = 2'd3;

  localparam logic [3:0] LAST_ELEMENT = 4'd8;

  function automatic logic [31:0] pattern(input logic [1:0] code);
    case (code)
      ZEROS:   pattern = 32'h0000_0000;
      ONES:    pattern = 32'hFFFF_FFFF;
      EVEN:    pattern = 32'h5555_5555;
      default: pattern = 32'hAAAA_AAAA;
    endcase
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN
  } state_t;

  state_t      state_q;
  logic [3:0]  element_q;
  logic [7:0]  address_q;
  logic        write_step_q;      // second operation of a read-write element
  logic        drain_q;
  logic        read_q1;           // read issued one cycle ago
  logic        read_q2;           // read issued two cycles ago, compared now
  logic [1:0]  expect_q1;
  logic [1:0]  expect_q2;
  logic [7:0]  address_q1;
  logic [7:0]  address_q2;
  logic        failed_q;
  logic [7:0]  fail_address_q;
  logic [4:0]  fail_bit_q;
  logic        clk_test;

  // ELEMENTS
  logic        has_read;
  logic        has_write;
  logic        descending;
  logic [1:0]  read_pattern;
  logic [1:0]  write_pattern;
  logic [1:0]  mask_pattern;

  always_comb begin
    has_read = 1'b1;
    has_write = 1'b1;
    descending = 1'b0;
    read_pattern = ZEROS;
    write_pattern = ZEROS;
    mask_pattern = ONES;
    case (element_q)
      4'd0: begin
        has_read = 1'b0;
      end
      4'd1: begin
        write_pattern = ONES;
      end
      4'd2: begin
        read_pattern = ONES;
      end
      4'd3: begin
        descending = 1'b1;
        write_pattern = ONES;
      end
      4'd4: begin
        descending = 1'b1;
        read_pattern = ONES;
      end
      4'd5: begin
        has_write = 1'b0;
      end
      4'd6: begin
        has_read = 1'b0;
        write_pattern = ONES;
        mask_pattern = EVEN;
      end
      4'd7: begin
        read_pattern = EVEN;
        write_pattern = ODD;
        mask_pattern = ODD;
      end
      default: begin
        has_write = 1'b0;
        read_pattern = ONES;
      end
    endcase
  end

  // OPERATION OF THIS CYCLE
  logic marching;
  logic last_step;
  logic last_address;

  assign marching = (state_q == MARCH);
  assign test_read = marching && has_read && !write_step_q;
  assign test_write = marching && has_write && (write_step_q || !has_read);
  assign last_step = !(has_read && has_write) || write_step_q;
  assign last_address = descending ? (address_q == 8'h00) : (address_q == 8'hFF);

  assign test_select = (state_q != IDLE);
  assign test_capture = read_q1;
  assign test_address = address_q;
  assign test_data = pattern(write_pattern);
  assign test_mask = pattern(mask_pattern);

  // CLOCK GATE
  // Open from the start to the last compare. The engine then holds its result while the block runs.
  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_test_gate (
    .clk       (clk),
    .enable    (!rst_n || command.start || (state_q != IDLE)),
    .scan_en   (scan_en),
    .clk_gated (clk_test)
  );
  // verilator lint_on SYNCASYNCNET

  // SEQUENCE
  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      element_q <= '0;
      address_q <= '0;
      write_step_q <= 1'b0;
      drain_q <= 1'b0;
    end else if (command.abort) begin
      // BIST_EN falls one idle cycle after the last access, as the macro requires
      state_q <= (state_q == IDLE) ? IDLE : DRAIN;
      drain_q <= 1'b1;
    end else if (command.start) begin
      state_q <= SETTLE;
      element_q <= '0;
      address_q <= '0;
      write_step_q <= 1'b0;
      drain_q <= 1'b0;
    end else begin
      case (state_q)
        SETTLE: begin
          state_q <= MARCH;
        end
        MARCH: begin
          if (!last_step) begin
            write_step_q <= 1'b1;
          end else begin
            write_step_q <= 1'b0;
            if (!last_address) begin
              address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
            end else if (element_q == LAST_ELEMENT) begin
              state_q <= DRAIN;
            end else begin
              element_q <= element_q + 4'd1;
              address_q <= (element_q == 4'd2 || element_q == 4'd3) ? 8'hFF : 8'h00;
            end
          end
        end
        DRAIN: begin
          drain_q <= 1'b1;
          if (drain_q) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // COMPARE
  logic [31:0] expected;
  logic [31:0] mismatch;
  logic [4:0]  lowest_bit;

  always_comb begin
    expected = pattern(expect_q2);
    if (command.inject && address_q2 == command.inject_address) begin
      expected[command.inject_bit] = !expected[command.inject_bit];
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

  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
      expect_q1 <= ZEROS;
      expect_q2 <= ZEROS;
      address_q1 <= '0;
      address_q2 <= '0;
    end else if (command.start || command.abort) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
    end else begin
      read_q1 <= test_read;
      read_q2 <= read_q1;
      expect_q1 <= read_pattern;
      expect_q2 <= expect_q1;
      address_q1 <= address_q;
      address_q2 <= address_q1;
    end
  end

  // RESULT
  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      failed_q <= 1'b0;
      fail_address_q <= '0;
      fail_bit_q <= '0;
    end else if (command.start) begin
      failed_q <= 1'b0;
      fail_address_q <= '0;
      fail_bit_q <= '0;
    end else if (read_q2 && (mismatch != '0) && !failed_q) begin
      failed_q <= 1'b1;
      fail_address_q <= address_q2;
      fail_bit_q <= lowest_bit;
    end
  end

  assign result = '{
    busy:         (state_q != IDLE),
    failed:       failed_q,
    fail_address: fail_address_q,
    fail_bit:     fail_bit_q
  };

  // GATE CHECK
  // A closed gate leaves no compare pending, so the free clock would load nothing new.
  // verilator lint_off SYNCASYNCNET
  closed_gate_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    (state_q == IDLE) && !command.start |-> !read_q1 && !read_q2
  );
  // verilator lint_on SYNCASYNCNET

endmodule

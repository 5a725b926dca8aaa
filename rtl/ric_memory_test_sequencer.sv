// March sequence of the memory test, sent to the test slices of all five macros.
module ric_memory_test_sequencer (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  ric_pkg::ric_test_command_t   command,
  output logic                         busy,
  output ric_pkg::ric_test_operation_t operation
);

  import ric_pkg::*;

  localparam logic [3:0] LAST_ELEMENT = 4'd8;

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
  logic        inject_q2;         // the read compared now is at the inject address
  logic        clk_sequence;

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
    read_pattern = TEST_ZEROS;
    write_pattern = TEST_ZEROS;
    mask_pattern = TEST_ONES;
    case (element_q)
      4'd0: begin
        has_read = 1'b0;
      end
      4'd1: begin
        write_pattern = TEST_ONES;
      end
      4'd2: begin
        read_pattern = TEST_ONES;
      end
      4'd3: begin
        descending = 1'b1;
        write_pattern = TEST_ONES;
      end
      4'd4: begin
        descending = 1'b1;
        read_pattern = TEST_ONES;
      end
      4'd5: begin
        has_write = 1'b0;
      end
      4'd6: begin
        has_read = 1'b0;
        write_pattern = TEST_ONES;
        mask_pattern = TEST_EVEN;
      end
      4'd7: begin
        read_pattern = TEST_EVEN;
        write_pattern = TEST_ODD;
        mask_pattern = TEST_ODD;
      end
      default: begin
        has_write = 1'b0;
        read_pattern = TEST_ONES;
      end
    endcase
  end

  // OPERATION OF THIS CYCLE
  logic marching;
  logic read_now;
  logic write_now;
  logic last_step;
  logic last_address;

  assign marching = (state_q == MARCH);
  assign read_now = marching && has_read && !write_step_q;
  assign write_now = marching && has_write && (write_step_q || !has_read);
  assign last_step = !(has_read && has_write) || write_step_q;
  assign last_address = descending ? (address_q == 8'h00) : (address_q == 8'hFF);

  // BROADCAST
  // Nothing is registered between here and the BIST pins, so each pin sees an operation in the cycle in which
  // the sequence issues it.
  assign busy = (state_q != IDLE);
  assign operation = '{
    select:          (state_q != IDLE),
    write:           write_now,
    read:            read_now,
    capture:         read_q1,
    compare:         read_q2,
    start:           command.start,
    address:         address_q,
    data_code:       write_pattern,
    mask_code:       mask_pattern,
    expect_code:     expect_q2,
    compare_address: address_q2,
    inject_now:      inject_q2,
    inject_bit:      command.inject_bit
  };

  // CLOCK GATE
  // Open from the start to the last compare
  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_test_gate (
    .clk       (clk),
    .enable    (!rst_n || command.start || (state_q != IDLE)),
    .scan_en   (scan_en),
    .clk_gated (clk_sequence)
  );
  // verilator lint_on SYNCASYNCNET

  // SEQUENCE
  always_ff @(posedge clk_sequence or negedge rst_n) begin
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

  // READ PIPELINE
  // The inject match is registered beside the compared address, so that the slices see it from a register
  // instead of an 8-bit compare ahead of the broadcast.
  always_ff @(posedge clk_sequence or negedge rst_n) begin
    if (!rst_n) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
      expect_q1 <= TEST_ZEROS;
      expect_q2 <= TEST_ZEROS;
      address_q1 <= '0;
      address_q2 <= '0;
      inject_q2 <= 1'b0;
    end else if (command.start || command.abort) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
    end else begin
      read_q1 <= read_now;
      read_q2 <= read_q1;
      expect_q1 <= read_pattern;
      expect_q2 <= expect_q1;
      address_q1 <= address_q;
      address_q2 <= address_q1;
      inject_q2 <= command.inject && (address_q1 == command.inject_address);
    end
  end

  // GATE CHECK
  // A closed gate leaves no compare pending, so the free clock would load nothing new.
  // verilator lint_off SYNCASYNCNET
  closed_gate_idle : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    (state_q == IDLE) && !command.start |-> !read_q1 && !read_q2
  );
  // verilator lint_on SYNCASYNCNET

endmodule

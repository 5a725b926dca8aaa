// Memory test controller: starts the March sequence, holds the pipeline, and returns the result to the APB side.
module ric_memory_test_control (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,

  // APB SIDE
  input  logic                            request,                // pclk domain
  input  logic [4:0]                      request_select,         // held while request is high
  input  logic                            request_inject,
  input  logic [7:0]                      request_inject_address,
  input  logic [4:0]                      request_inject_bit,
  output logic                            done,
  output logic                            result_aborted,
  output logic [4:0]                      result_pass,
  output logic [4:0]                      result_fail,
  output logic [2:0]                      result_macro,
  output logic [7:0]                      result_address,
  output logic [4:0]                      result_bit,

  // CORE SIDE
  output logic                            hold,                   // keeps the pipeline in reset
  output ric_pkg::ric_test_command_t      command,
  output logic [4:0]                      select,                 // macros of the running test
  input  logic                            busy,                   // the sequence runs
  input  ric_pkg::ric_test_result_t  [4:0] record
);

  function automatic ric_pkg::ric_test_result_t result_of(input ric_pkg::ric_test_result_t [4:0] records,
                                                           input logic [2:0] macro);
    case (macro)
      3'd0:    result_of = records[0];
      3'd1:    result_of = records[1];
      3'd2:    result_of = records[2];
      3'd3:    result_of = records[3];
      default: result_of = records[4];
    endcase
  endfunction

  function automatic logic [2:0] lowest(input logic [4:0] flags);
    lowest = '0;
    for (int m = 4; m >= 0; m--) begin
      if (flags[m]) begin
        lowest = 3'(m);
      end
    end
  endfunction

  // REQUEST
  logic request_seen;

  ric_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // STATE
  // armed_q is set once the request has been seen low since the reset, so a request left high across a core
  // reset is answered as aborted instead of starting a second test. The synchronizer leaves its reset value for
  // two cycles after the reset, so the request is judged only once settled_q shows that it has passed.
  // A done that had passed the APB side's synchronizer before the reset can still load the result up to
  // three pclk periods after it. The aborted answer waits GUARD_CYCLES after the release, so the result
  // does not change before then.
  localparam int GUARD_CYCLES = 31;
  localparam int GUARD_BITS = $clog2(GUARD_CYCLES + 1);

  logic run_q;
  logic done_q;
  logic armed_q;
  logic start_q;
  logic [1:0] settled_q;
  logic [GUARD_BITS-1:0] guard_count;
  logic settled;
  logic stop;
  logic begin_test;
  logic refuse;
  logic cancel;
  logic abort_test;
  logic finish;
  logic release_done;
  logic [4:0] failed;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      failed[m] = record[m].failed;
    end
  end

  assign settled = settled_q[1];
  assign stop = scan_en || test_mode;
  assign begin_test = settled && !run_q && !done_q && request_seen && armed_q && !stop;
  assign refuse = settled && !run_q && !done_q && request_seen && (armed_q ? stop : guard_count == '0);
  assign cancel = run_q && !request_seen;
  assign abort_test = run_q && request_seen && stop;
  assign finish = run_q && request_seen && !stop && !start_q && !busy;
  assign release_done = done_q && !request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      done_q <= 1'b0;
      armed_q <= 1'b0;
      start_q <= 1'b0;
      settled_q <= '0;
    end else begin
      settled_q <= {settled_q[0], 1'b1};
      start_q <= begin_test;
      if (settled && !request_seen) begin
        armed_q <= 1'b1;
      end
      if (begin_test) begin
        run_q <= 1'b1;
      end else if (cancel || abort_test || finish) begin
        run_q <= 1'b0;
      end
      if (refuse || abort_test || finish) begin
        done_q <= 1'b1;
      end else if (release_done) begin
        done_q <= 1'b0;
      end
    end
  end

  assign hold = run_q;
  assign done = done_q;

  // RESET GUARD
  logic clk_guard;

  ric_clock_gate u_guard_gate (
    .clk       (clk),
    .enable    (!rst_n || (guard_count != '0)),
    .scan_en   (scan_en),
    .clk_gated (clk_guard)
  );

  always_ff @(posedge clk_guard or negedge rst_n) begin
    if (!rst_n) begin
      guard_count <= GUARD_CYCLES[GUARD_BITS-1:0];
    end else begin
      guard_count <= guard_count - 1'b1;
    end
  end

  // SELECTION AND RESULT
  // Loaded only when a request is taken or while a test runs, and held while done is high. The result has no
  // reset, so that a core reset can't change it while the APB side may be loading it.
  logic       clk_result;
  logic [4:0] select_q;
  logic       inject_q;
  logic [7:0] inject_address_q;
  logic [4:0] inject_bit_q;
  logic       first_valid_q;
  logic [2:0] first_macro_q;
  logic [4:0] selected_failed;
  logic [2:0] first_macro;
  ric_pkg::ric_test_result_t first_result;

  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (!rst_n || begin_test || refuse || run_q),
    .scan_en   (scan_en),
    .clk_gated (clk_result)
  );
  // verilator lint_on SYNCASYNCNET

  assign selected_failed = failed & select_q;
  assign first_macro = first_valid_q ? first_macro_q : lowest(selected_failed);
  assign first_result = result_of(record, first_macro);

  // The failure records still hold the previous test's failures in the start cycle, since the start clears
  // them at the edge that ends it, so the first failure is not latched in that cycle.
  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
      inject_q <= 1'b0;
      inject_address_q <= '0;
      inject_bit_q <= '0;
      first_valid_q <= 1'b0;
      first_macro_q <= '0;
    end else if (begin_test || refuse) begin
      select_q <= begin_test ? request_select : '0;
      inject_q <= request_inject;
      inject_address_q <= request_inject_address;
      inject_bit_q <= request_inject_bit;
      first_valid_q <= 1'b0;
      first_macro_q <= '0;
    end else if (!abort_test && !finish && !start_q && !first_valid_q && (selected_failed != '0)) begin
      first_valid_q <= 1'b1;
      first_macro_q <= first_macro;
    end
  end

  always_ff @(posedge clk_result) begin
    if (begin_test || refuse) begin
      result_aborted <= refuse;
      result_pass <= '0;
      result_fail <= '0;
      result_macro <= '0;
      result_address <= '0;
      result_bit <= '0;
    end else if (abort_test) begin
      result_aborted <= 1'b1;
    end else if (finish) begin
      result_pass <= select_q & ~failed;
      result_fail <= selected_failed;
      if (selected_failed != '0) begin
        result_macro <= first_macro;
        result_address <= first_result.fail_address;
        result_bit <= first_result.fail_bit;
      end
    end
  end

  // SEQUENCE COMMAND
  // The sequence starts only when a macro is selected, so a test of none ends in the cycle after its start.
  assign command = '{
    start:          start_q && (select_q != '0),
    abort:          cancel || abort_test,
    inject:         inject_q,
    inject_address: inject_address_q,
    inject_bit:     inject_bit_q
  };

  assign select = select_q;

  // CHECKS
  // The pipeline is held while the sequence uses the macros, which an abort leaves one cycle later, and a result
  // is never changed while the APB side may be loading it.
  // verilator lint_off SYNCASYNCNET
  sequence_only_in_run : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    busy |-> run_q || $past(run_q)
  );

  result_held_while_done : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    done_q && $past(done_q) |-> $stable(result_pass) && $stable(result_fail) && $stable(result_aborted)
                                && $stable(result_address) && $stable(result_bit) && $stable(result_macro)
  );
  // verilator lint_on SYNCASYNCNET

endmodule

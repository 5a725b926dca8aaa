// Clock gate of one engine segment, open while a frame that can hold a nonzero point passes it.
module ric_frame_gate #(
  parameter int FLUSH_CYCLES = 2         // cycles after a frame start until the old frame has left
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic frame_start,              // next cycle brings point 0 of a frame
  input  logic incoming_active,          // that frame can hold a nonzero point
  output logic active,                   // the frame now entering can hold a nonzero point
  output logic gate_open,
  output logic clk_gated
);

  localparam int COUNT_WIDTH = $clog2(FLUSH_CYCLES + 1);

  logic                   active_q;
  logic [COUNT_WIDTH-1:0] flush_count_q;
  logic                   gate_enable;

  // FRAME MARK AND FLUSH
  // A frame with no nonzero point follows an active one through the segment, and the gate stays open
  // until the old frame's last point has left, so that every register holds zero when it closes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      flush_count_q <= '0;
    end else if (frame_start) begin
      active_q <= incoming_active;
      flush_count_q <= active_q ? COUNT_WIDTH'(FLUSH_CYCLES) : '0;
    end else if (flush_count_q != '0) begin
      flush_count_q <= flush_count_q - COUNT_WIDTH'(1);
    end
  end

  assign active = active_q;

  // The gate opens in the cycle of the frame start, so that the segment's selects load with the frame.
  assign gate_open = active_q || (flush_count_q != '0) || (frame_start && incoming_active);

  // The gate is also open during the core reset. Simulators apply the asynchronous reset only at
  // its edge, and a register behind a closed gate would otherwise keep its power-up value when the
  // reset is already asserted at time 0.
  // verilator lint_off SYNCASYNCNET
  assign gate_enable = gate_open || !rst_n;
  // verilator lint_on SYNCASYNCNET

  ric_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_gated)
  );

endmodule

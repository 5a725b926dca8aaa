// Input beat capture onto the slot grid, with chirp flags and protocol status.
module ric_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  slot_phase,

  // INPUT STREAM
  input  logic        s_axis_tvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] s_axis_tdata,    // I in bits 11:0, Q in bits 27:16, the rest unused
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axis_tlast,

  // SAMPLE OF THE CURRENT SLOT
  output logic        sample_valid,
  output logic [11:0] sample_re,
  output logic [11:0] sample_im,
  output logic        sample_last,
  output logic        sample_start,
  output logic        sample_inside,
  output logic [1:0]  sample_phase,

  // STATUS AND CONFIGURATION
  input  logic        status_taken,
  output logic        beat_overflow,
  output logic        config_request
);

  localparam int SINCE_WIDTH = 9;  // holds CONFIG_HOLD_SLOTS up to 511
  localparam logic [SINCE_WIDTH-1:0] SINCE_HOLD = SINCE_WIDTH'(ric_pkg::CONFIG_HOLD_SLOTS);

  logic        slot_end;
  logic        hold_full;
  logic [11:0] hold_re;
  logic [11:0] hold_im;
  logic        hold_last;
  logic [1:0]  hold_phase;
  logic        chirp_open;
  logic [SINCE_WIDTH-1:0] since_start;

  logic        next_valid;
  logic [11:0] next_re;
  logic [11:0] next_im;
  logic        next_last;
  logic [1:0]  next_phase;
  logic        next_start;
  logic        next_qualifies;
  logic        overflow_set;

  logic        clk_gated;
  logic        unit_active;
  logic        gate_enable;

  assign slot_end = (slot_phase == 2'd3);

  // CLOCK GATE
  // Every register here changes only at a slot end, on a beat, on a status transfer, or as the
  // configuration request falls one cycle after its pulse.
  assign unit_active = slot_end || s_axis_tvalid || status_taken || config_request;

  // The gate is also open during the core reset. Simulators apply the asynchronous reset only at
  // its edge, and a register behind a closed gate would otherwise keep its power-up value when the
  // reset is already asserted at time 0.
  // verilator lint_off SYNCASYNCNET
  assign gate_enable = unit_active || !rst_n;
  // verilator lint_on SYNCASYNCNET

  ric_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_gated)
  );

  // BEAT HOLD
  // A beat in phase 3 goes straight into the sample register, so the hold only takes phases 0 to 2.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      hold_re <= '0;
      hold_im <= '0;
      hold_last <= 1'b0;
      hold_phase <= '0;
    end else if (slot_end) begin
      hold_full <= 1'b0;
    end else if (s_axis_tvalid && !hold_full) begin
      hold_full <= 1'b1;
      hold_re <= s_axis_tdata[11:0];
      hold_im <= s_axis_tdata[27:16];
      hold_last <= s_axis_tlast;
      hold_phase <= slot_phase;
    end
  end

  // NEXT SAMPLE
  always_comb begin
    next_valid = 1'b0;
    next_re = '0;
    next_im = '0;
    next_last = 1'b0;
    next_phase = '0;
    if (hold_full) begin
      next_valid = 1'b1;
      next_re = hold_re;
      next_im = hold_im;
      next_last = hold_last;
      next_phase = hold_phase;
    end else if (s_axis_tvalid) begin
      next_valid = 1'b1;
      next_re = s_axis_tdata[11:0];
      next_im = s_axis_tdata[27:16];
      next_last = s_axis_tlast;
      next_phase = 2'd3;
    end
  end

  assign next_start = next_valid && !chirp_open;
  assign next_qualifies = (since_start >= SINCE_HOLD - SINCE_WIDTH'(1));

  // SAMPLE REGISTER
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_re <= '0;
      sample_im <= '0;
      sample_last <= 1'b0;
      sample_start <= 1'b0;
      sample_inside <= 1'b0;
      sample_phase <= '0;
      chirp_open <= 1'b0;
    end else if (slot_end) begin
      sample_valid <= next_valid;
      sample_re <= next_re;
      sample_im <= next_im;
      sample_last <= next_last;
      sample_start <= next_start;
      sample_inside <= next_valid || chirp_open;
      sample_phase <= next_phase;
      if (next_valid) begin
        chirp_open <= !next_last;
      end
    end
  end

  // CONFIGURATION REQUEST
  // since_start counts slots from the last chirp start and starts saturated, so the first chirp after
  // the reset qualifies.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= SINCE_HOLD;
      config_request <= 1'b0;
    end else begin
      config_request <= slot_end && next_start && next_qualifies;
      if (slot_end) begin
        if (next_start) begin
          since_start <= '0;
        end else if (since_start != SINCE_HOLD) begin
          since_start <= since_start + SINCE_WIDTH'(1);
        end
      end
    end
  end

  // BEAT OVERFLOW
  // A second beat in one slot is dropped. An overflow in the cycle of status_taken wins over the clear.
  assign overflow_set = s_axis_tvalid && hold_full;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      beat_overflow <= 1'b0;
    end else if (overflow_set) begin
      beat_overflow <= 1'b1;
    end else if (status_taken) begin
      beat_overflow <= 1'b0;
    end
  end

  // GATE CHECK
  // The request is the only register here that loads on every edge. While the gate is closed the
  // free clock would load the value that it already holds.
  // verilator lint_off SYNCASYNCNET
  request_closed_holds : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !unit_active |-> config_request == (slot_end && next_start && next_qualifies)
  );
  // verilator lint_on SYNCASYNCNET

endmodule

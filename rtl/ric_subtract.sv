// Delayed raw sample minus the interference estimate, with saturation, bypass and the output register.
module ric_subtract (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slot_phase,
  input  logic        pending_bypass,

  // DELAYED SAMPLE, HELD FOR A SLOT FROM PHASE 0
  input  logic        delayed_valid,
  input  logic [11:0] delayed_re,
  input  logic [11:0] delayed_im,
  input  logic        delayed_last,
  input  logic        delayed_start,
  input  logic [1:0]  delayed_phase,

  // ESTIMATE OF THE SAME SAMPLE, FROM PHASE 2 OF THE NEXT SLOT
  input  logic [16:0] estimate_re,
  input  logic [16:0] estimate_im,

  // OUTPUT STREAM
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,

  // SATURATION FLAG
  output logic        saturated_beat   // the output register loads a clipped beat at this edge
);

  logic        clk_gated;
  logic        unit_active;
  logic        gate_enable;

  logic        subtract_raw_valid_q;
  logic [11:0] subtract_raw_re_q;
  logic [11:0] subtract_raw_im_q;
  logic        subtract_raw_last_q;
  logic [1:0]  subtract_raw_phase_q;
  logic        subtract_raw_bypass_q;
  logic        bypass_active_q;
  logic        take_config;
  logic        sample_bypass;

  logic        subtract_valid_q;
  logic [17:0] subtract_re_q;
  logic [17:0] subtract_im_q;
  logic        subtract_last_q;
  logic [1:0]  subtract_phase_q;

  logic        estimate_used;
  logic [17:0] difference_re;
  logic [17:0] difference_im;
  logic        output_load;

  logic        subtract_output_valid_q;
  logic [15:0] subtract_output_re_q;
  logic [15:0] subtract_output_im_q;
  logic        subtract_output_last_q;

  // CLOCK GATE
  // Open while a valid sample is at the delay output or in any stage here. After the last valid
  // sample leaves the delay output the gate stays open for up to 8 cycles, in which the raw and
  // difference stages each load once more, 4 cycles apart, and the output valid falls one cycle
  // after its beat. Each register then holds the zero that an ungated unit would hold.
  assign unit_active = delayed_valid || subtract_raw_valid_q || subtract_valid_q
                    || subtract_output_valid_q;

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

  // RAW STAGE
  // The subtractor takes the pending set when the first sample of a new chirp reaches it.
  assign take_config = delayed_valid && delayed_start;
  assign sample_bypass = take_config ? pending_bypass : bypass_active_q;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      subtract_raw_valid_q <= 1'b0;
      subtract_raw_re_q <= '0;
      subtract_raw_im_q <= '0;
      subtract_raw_last_q <= 1'b0;
      subtract_raw_phase_q <= '0;
      subtract_raw_bypass_q <= 1'b0;
      bypass_active_q <= ric_pkg::CONFIG_DEFAULT.bypass;
    end else if (slot_phase == 2'd2) begin
      subtract_raw_valid_q <= delayed_valid;
      subtract_raw_re_q <= delayed_re;
      subtract_raw_im_q <= delayed_im;
      subtract_raw_last_q <= delayed_last;
      subtract_raw_phase_q <= delayed_phase;
      subtract_raw_bypass_q <= delayed_valid && sample_bypass;
      bypass_active_q <= sample_bypass;
    end
  end

  // DIFFERENCE STAGE
  // The estimate is dropped for bypass and for empty slots, whose raw sample is zero, so the
  // difference needs no select after the adder. Saturation waits for the output register.
  assign estimate_used = subtract_raw_valid_q && !subtract_raw_bypass_q;
  assign difference_re = 18'(signed'({subtract_raw_re_q, 4'd0}))
                       - (estimate_used ? 18'(signed'(estimate_re)) : 18'd0);
  assign difference_im = 18'(signed'({subtract_raw_im_q, 4'd0}))
                       - (estimate_used ? 18'(signed'(estimate_im)) : 18'd0);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      subtract_valid_q <= 1'b0;
      subtract_re_q <= '0;
      subtract_im_q <= '0;
      subtract_last_q <= 1'b0;
      subtract_phase_q <= '0;
    end else if (slot_phase == 2'd2) begin
      subtract_valid_q <= subtract_raw_valid_q;
      subtract_re_q <= difference_re;
      subtract_im_q <= difference_im;
      subtract_last_q <= subtract_raw_last_q;
      subtract_phase_q <= subtract_raw_phase_q;
    end
  end

  // SATURATION
  function automatic logic [15:0] saturate(input logic [17:0] value);
    if ((value[17:15] == 3'b000) || (value[17:15] == 3'b111)) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic clipped(input logic [17:0] value);
    return !((value[17:15] == 3'b000) || (value[17:15] == 3'b111));
  endfunction

  // OUTPUT REGISTER
  // The difference is stable from phase 3 to phase 2 of the next slot, and the beat is loaded in
  // the cycle before its phase.
  assign output_load = subtract_valid_q && (slot_phase == subtract_phase_q - 2'd1);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      subtract_output_valid_q <= 1'b0;
      subtract_output_re_q <= '0;
      subtract_output_im_q <= '0;
      subtract_output_last_q <= 1'b0;
    end else begin
      subtract_output_valid_q <= output_load;
      if (output_load) begin
        subtract_output_re_q <= saturate(subtract_re_q);
        subtract_output_im_q <= saturate(subtract_im_q);
        subtract_output_last_q <= subtract_last_q;
      end
    end
  end

  assign m_axis_tvalid = subtract_output_valid_q;
  assign m_axis_tdata = {subtract_output_im_q, subtract_output_re_q};
  assign m_axis_tlast = subtract_output_last_q;

  // In bypass the difference is the raw sample times 16, which always fits, so only the subtraction clips.
  assign saturated_beat = output_load && (clipped(subtract_re_q) || clipped(subtract_im_q));

endmodule

// Analysis window on the frame being read, and the frame summary for the detector and tracker.
module ric_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // POINT OF THE FRAME BEING READ
  input  logic        point_strobe,
  input  logic [5:0]  point_index,
  input  logic        point_valid,
  input  logic [11:0] point_re,
  input  logic [11:0] point_im,
  input  logic        point_start,
  input  logic        point_inside,
  input  logic        point_first,

  // WINDOWED POINT, FOUR CYCLES LATER
  output logic [15:0] window_re,
  output logic [15:0] window_im,

  // FRAME SUMMARY, HELD FROM THE CYCLE AFTER POINT 63 FOR A HOP
  output logic        any_valid,
  output logic        new_chirp,
  output logic        inside_end
);

  // Register stages after the point input: sample, two in the multiplier, output.
  localparam int FLUSH_CYCLES = 4;

  logic        clk_gated;
  logic        clk_summary;
  logic        point_live;
  logic [2:0]  flush_count_q;
  logic        unit_active;
  logic        gate_enable;

  logic [15:0] rom_value;
  logic [17:0] rom_triple;

  logic [11:0] window_sample_re_q;
  logic [11:0] window_sample_im_q;
  logic [14:0] window_rom_q;
  logic [16:1] window_rom_triple_q;
  logic [15:0] product_re;
  logic [15:0] product_im;
  logic [15:0] window_re_q;
  logic [15:0] window_im_q;

  logic        any_valid_acc_q;
  logic        new_chirp_acc_q;
  logic        any_valid_q;
  logic        new_chirp_q;
  logic        inside_end_q;
  logic        chirp_window;
  logic        chirp_restart;

  // Invalid points carry zero data, so only valid points need the datapath.
  assign point_live = point_strobe && point_valid;

  // CLOCK GATE
  // The gate stays open FLUSH_CYCLES cycles after the last valid point, so every stage has loaded
  // the zero that follows it and holds what an ungated window would hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count_q <= '0;
    end else if (point_live) begin
      flush_count_q <= 3'(FLUSH_CYCLES);
    end else if (flush_count_q != 3'd0) begin
      flush_count_q <= flush_count_q - 3'd1;
    end
  end

  assign unit_active = point_live || (flush_count_q != 3'd0);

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

  // SAMPLE STAGE
  ric_window_rom u_window_rom (
    .index        (point_index),
    .value        (rom_value),
    .value_triple (rom_triple)
  );

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      window_sample_re_q <= '0;
      window_sample_im_q <= '0;
      window_rom_q <= '0;
      window_rom_triple_q <= '0;
    end else begin
      window_sample_re_q <= point_live ? point_re : '0;
      window_sample_im_q <= point_live ? point_im : '0;
      window_rom_q <= point_live ? rom_value[14:0] : '0;
      window_rom_triple_q <= point_live ? rom_triple[16:1] : '0;
    end
  end

  // The window stays below 1.0 and 3X has the bit 0 of X, so only these bits are registered.
  // verilator lint_off SYNCASYNCNET
  rom_bits_implied : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !rom_value[15] && !rom_triple[17] && (rom_triple[0] == rom_value[0]));
  // verilator lint_on SYNCASYNCNET

  // MULTIPLY
  ric_rom_multiplier u_multiply_re (
    .clk           (clk_gated),
    .rst_n         (rst_n),
    .in_data       ({window_sample_re_q, 4'd0}),
    .in_rom        ({1'b0, window_rom_q}),
    .in_rom_triple ({1'b0, window_rom_triple_q, window_rom_q[0]}),
    .out_product   (product_re)
  );

  ric_rom_multiplier u_multiply_im (
    .clk           (clk_gated),
    .rst_n         (rst_n),
    .in_data       ({window_sample_im_q, 4'd0}),
    .in_rom        ({1'b0, window_rom_q}),
    .in_rom_triple ({1'b0, window_rom_triple_q, window_rom_q[0]}),
    .out_product   (product_im)
  );

  // OUTPUT STAGE
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      window_re_q <= '0;
      window_im_q <= '0;
    end else begin
      window_re_q <= product_re;
      window_im_q <= product_im;
    end
  end

  assign window_re = window_re_q;
  assign window_im = window_im_q;

  // FRAME SUMMARY
  // Flags of empty slots matter here (inside), so the summary has a gate of its own that follows the
  // point strobe rather than valid points.
  // A chirp start counts in the samples that no earlier frame held: the second half of a frame, and
  // the whole of frame 0, since frame -1 does not exist.
  assign chirp_window = point_index[5] || point_first;
  assign chirp_restart = point_first ? (point_index == 6'd0) : (point_index == 6'd32);

  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_summary_gate (
    .clk       (clk),
    .enable    (point_strobe || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_summary)
  );
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk_summary or negedge rst_n) begin
    if (!rst_n) begin
      any_valid_acc_q <= 1'b0;
      new_chirp_acc_q <= 1'b0;
      any_valid_q <= 1'b0;
      new_chirp_q <= 1'b0;
      inside_end_q <= 1'b0;
    end else begin
      any_valid_acc_q <= point_valid || (any_valid_acc_q && (point_index != 6'd0));
      new_chirp_acc_q <= chirp_window && (point_start || (new_chirp_acc_q && !chirp_restart));
      if (point_index == 6'd63) begin
        any_valid_q <= point_valid || any_valid_acc_q;
        new_chirp_q <= point_start || new_chirp_acc_q;
        inside_end_q <= point_inside;
      end
    end
  end

  assign any_valid = any_valid_q;
  assign new_chirp = new_chirp_q;
  assign inside_end = inside_end_q;

endmodule

// Eight spectrogram frames in two banks, read back through the bin mask for the inverse pass.
module ric_spectrogram #(
  parameter int ENGINE_WIDTH = ric_pkg::ENGINE_WIDTH_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [6:0]  hop_cycle,
  input  logic [2:0]  hop_low,            // hop_count[2:0]
  input  logic [3:0]  hops_since_reset,

  // FORWARD OUTPUT OF THE ENGINE
  input  logic [5:0]  out_index,
  input  logic [15:0] out_re,
  input  logic [15:0] out_im,

  // FRAME ACTIVITY AND MASK LINES
  input  logic        frame_any_valid,    // of frame h - 2, from hop cycle 60 of hop h
  input  logic [3:0]  mask_enable,
  input  logic [23:0] mask_centre,        // signed bin a line
  input  logic [19:0] mask_width,

  // INVERSE INPUT OF THE ENGINE, FROM HOP CYCLE 64
  output logic [15:0] mask_re,
  output logic [15:0] mask_im,
  output logic        synthesis_active,   // of the inverse output leaving the engine in this hop
  output logic        inverse_live,        // from hop cycle 57: the mask register may carry a bin

  // MEMORY TEST
  input  logic                            test_rst_n,
  input  logic                      [1:0] test_selected,    // bank 0, bank 1
  input  ric_pkg::ric_test_operation_t    test_operation,
  output ric_pkg::ric_test_result_t  [1:0] test_result
);

  // Bin k of frame h - 5 is read in hop cycle READ_FIRST + k of hop h and leaves the mask register
  // in hop cycle 64 + k.
  localparam int READ_FIRST = 60;
  localparam int GATHER_FIRST = READ_FIRST + 3;
  localparam int LATENCY = ric_pkg::ENGINE_LATENCY;

  // An engine narrower than 16 bits leaves its output's low bits at zero, and those are not registered.
  localparam int ZERO_BITS = (ENGINE_WIDTH < 16) ? 16 - ENGINE_WIDTH : 0;
  localparam logic [15:0] ZERO_MASK = 16'((1 << ZERO_BITS) - 1);

  // Cycles from the first write of a frame's spectrum to the read of its bin 0, three hops later.
  localparam int WRITE_TO_READ = 3 * 128 + READ_FIRST - LATENCY - 1;

  logic        clk_gated;
  logic        clk_write;
  logic        clk_history;
  logic        clk_read;
  logic        history_load;

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]  output_cycle;            // only the slot and borrow bits are needed
  // verilator lint_on UNUSEDSIGNAL
  logic        forward_output;
  logic [2:0]  forward_frame;
  logic        write_bank0_q;
  logic        write_bank1_q;
  logic [7:0]  write_address_q;
  logic [15:ZERO_BITS] spectrum_write_re_q;
  logic [15:ZERO_BITS] spectrum_write_im_q;
  logic [31:0] spectrum_write_word;
  logic [7:0]  write_address_next;
  logic        write_next;

  logic [3:0]  active_history_q;        // frames h - 3 to h - 6 had a valid sample
  logic        inverse_active;
  logic [6:0]  read_cycle;
  logic        read_next;
  logic [2:0]  inverse_frame;
  logic        read_strobe_q;
  logic        read_bank0_q;
  logic        read_bank1_q;
  logic [7:0]  read_address_next;
  logic [7:0]  read_address_q;
  logic [31:0] read_word0;
  logic [31:0] read_word1;
  logic [31:0] bin_word;

  logic [6:0]  gather_cycle;
  logic        gather_window;
  logic [5:0]  gather_bin;
  logic        bin_passes;
  logic        mask_live;
  logic        mask_live_q;
  logic        unit_active;
  logic        gate_enable;
  logic [15:0] spectrum_mask_re_q;
  logic [15:0] spectrum_mask_im_q;

  // WRITE SCHEDULE
  // The engine output of this cycle is point p of the slot that started LATENCY cycles earlier. The
  // forward outputs of frame f go to bank f[0] at {f[2:1], out_index}.
  assign output_cycle = {1'b0, hop_cycle} - 8'(LATENCY % 128) + 8'd128;
  assign forward_output = (output_cycle[6] == 1'b0);
  assign forward_frame = hop_low - {2'd0, ~output_cycle[7]} - 3'(LATENCY / 128) - 3'd2;

  assign write_address_next = {forward_frame[2:1], out_index};

  // A frame without a valid sample is not written. Its inverse pass reads nothing, because
  // inverse_active three hops later is the same any_valid bit, taken into the history at hop cycle
  // 127. frame_any_valid holds frame f from cycle 60 of hop f + 2 to cycle 59 of hop f + 3, which
  // covers the whole forward output for every latency that the range check below allows. The
  // stale words are next written by frame f + 8.
  assign write_next = forward_output && frame_any_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank0_q <= 1'b0;
      write_bank1_q <= 1'b0;
    end else begin
      write_bank0_q <= write_next && !forward_frame[0];
      write_bank1_q <= write_next && forward_frame[0];
    end
  end

  // The write address and word load only for a write. The gates here are also open during the
  // core reset. Simulators apply the asynchronous reset only at its edge, and a register behind a
  // closed gate would otherwise keep its power-up value when the reset is already asserted at time 0.
  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_next || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_write)
  );
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      spectrum_write_re_q <= '0;
      spectrum_write_im_q <= '0;
    end else begin
      write_address_q <= write_address_next;
      spectrum_write_re_q <= out_re[15:ZERO_BITS];
      spectrum_write_im_q <= out_im[15:ZERO_BITS];
    end
  end

  assign spectrum_write_word = {16'(spectrum_write_im_q) << ZERO_BITS, 16'(spectrum_write_re_q) << ZERO_BITS};

  // FRAME ACTIVITY
  // A frame without a valid sample has an all-zero spectrum, so its inverse pass reads nothing.
  assign history_load = (hop_cycle == 7'd127);

  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (history_load || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_history)
  );
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk_history or negedge rst_n) begin
    if (!rst_n) begin
      active_history_q <= '0;
    end else begin
      active_history_q <= {active_history_q[2:0], frame_any_valid};
    end
  end

  assign inverse_active = active_history_q[2] && (hops_since_reset >= 4'd5);
  assign synthesis_active = active_history_q[3];

  // READ SCHEDULE
  // Both banks are strobed so that the idle one gathers zero, and the two gathers are simply ORed.
  assign read_cycle = hop_cycle + 7'd1 - 7'(READ_FIRST);
  assign read_next = (read_cycle[6] == 1'b0);
  assign inverse_frame = hop_low - 3'd5;

  assign read_address_next = {inverse_frame[2:1], read_cycle[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe_q <= 1'b0;
      read_bank0_q <= 1'b0;
      read_bank1_q <= 1'b0;
    end else begin
      read_strobe_q <= read_next;
      read_bank0_q <= read_next && inverse_active && !inverse_frame[0];
      read_bank1_q <= read_next && inverse_active && inverse_frame[0];
    end
  end

  // The read address loads only in the read window of an active frame.
  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_read_gate (
    .clk       (clk),
    .enable    ((read_next && inverse_active) || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_read)
  );
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_address_q <= '0;
    end else begin
      read_address_q <= read_address_next;
    end
  end

  // BANKS
  ric_sram_2p u_spectrum_ram0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_rst_n    (test_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write_enable  (write_bank0_q),
    .write_address (write_address_q),
    .write_data    (spectrum_write_word),
    .read_strobe   (read_strobe_q),
    .read_enable   (read_bank0_q),
    .read_address  (read_address_q),
    .read_data     (read_word0),
    .read_live      (),
    .test_selected  (test_selected[0]),
    .test_operation (test_operation),
    .test_result    (test_result[0])
  );

  ric_sram_2p u_spectrum_ram1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_rst_n    (test_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write_enable  (write_bank1_q),
    .write_address (write_address_q),
    .write_data    (spectrum_write_word),
    .read_strobe   (read_strobe_q),
    .read_enable   (read_bank1_q),
    .read_address  (read_address_q),
    .read_data     (read_word1),
    .read_live      (),
    .test_selected  (test_selected[1]),
    .test_operation (test_operation),
    .test_result    (test_result[1])
  );

  assign bin_word = read_word0 | read_word1;

  // BIN MASK
  // Bin k passes line i when ((k - centre + width) mod 64) <= 2 width, which is the folded distance
  // test |k - centre| <= width for every width up to 31.
  assign gather_cycle = hop_cycle - 7'(GATHER_FIRST);
  assign gather_window = (gather_cycle[6] == 1'b0);
  assign gather_bin = gather_cycle[5:0];

  always_comb begin
    logic [5:0] offset;
    bin_passes = 1'b0;
    for (int line = 0; line < 4; line++) begin
      offset = gather_bin - mask_centre[6*line +: 6] + {1'b0, mask_width[5*line +: 5]};
      if (mask_enable[line] && (offset <= {mask_width[5*line +: 5], 1'b0})) begin
        bin_passes = 1'b1;
      end
    end
  end

  // MASK REGISTER
  // Gated with one cycle of flush. It loads zero in the cycle after the last bin of an active frame.
  assign mask_live = gather_window && inverse_active;
  assign unit_active = mask_live || mask_live_q;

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

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      mask_live_q <= 1'b0;
      spectrum_mask_re_q <= '0;
      spectrum_mask_im_q <= '0;
    end else begin
      mask_live_q <= mask_live;
      spectrum_mask_re_q <= (mask_live && bin_passes) ? bin_word[15:0] : '0;
      spectrum_mask_im_q <= (mask_live && bin_passes) ? bin_word[31:16] : '0;
    end
  end

  assign mask_re = spectrum_mask_re_q;
  assign mask_im = spectrum_mask_im_q;

  // The mask lines are latched at hop cycle 56 and hold until the next latch.
  assign inverse_live = inverse_active && (|mask_enable);

  // GATED ADDRESSES AND WORD
  // Each access uses the address and word that the free clock would have loaded in the cycle before it.
  // verilator lint_off SYNCASYNCNET
  write_current : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    write_bank0_q || write_bank1_q |->
      {write_address_q, spectrum_write_word} == $past({write_address_next, out_im, out_re})
  );

  // The dropped bits must be zero in every word written.
  engine_low_bits_zero : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    write_next |-> ((out_re | out_im) & ZERO_MASK) == '0
  );

  read_address_current : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    read_bank0_q || read_bank1_q |-> read_address_q == $past(read_address_next)
  );

  // SKIPPED WRITES AND IDLE MASK
  // A frame that is read back had its first and last forward outputs written.
  // verilator lint_off TICKCOUNT
  spectrum_written_before_read : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    (hop_cycle == 7'(READ_FIRST)) && (read_bank0_q || read_bank1_q) |->
      ($past({write_bank1_q, write_bank0_q}, WRITE_TO_READ) == {read_bank1_q, read_bank0_q})
      && ($past({write_bank1_q, write_bank0_q}, WRITE_TO_READ - 63) == {read_bank1_q, read_bank0_q})
  );
  // verilator lint_on TICKCOUNT

  mask_idle_zero : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    hop_cycle[6] && !inverse_live |-> (mask_re == '0) && (mask_im == '0)
  );
  // verilator lint_on SYNCASYNCNET

  // LATENCY RANGE
  // The frame history and the overlap write schedule hold for these engine latencies only.
  engine_latency_range : assert property (@(posedge clk) (LATENCY >= 64) && (LATENCY <= 124));

endmodule

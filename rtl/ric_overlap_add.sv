// Overlap buffer of four inverse frames, windowed at the read into the estimate of each output sample.
module ric_overlap_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [6:0]  hop_cycle,
  input  logic [1:0]  hop_low,            // hop_count[1:0]
  input  logic [3:0]  hops_since_reset,
  input  logic        frame_active,       // the inverse frame leaving the engine in this hop is live

  // INVERSE OUTPUT OF THE ENGINE
  input  logic [5:0]  out_index,
  input  logic [15:0] out_re,
  input  logic [15:0] out_im,

  // ESTIMATE OF THE SAMPLE AT THE DELAY OUTPUT, FINAL IN PHASE 2 OF THE NEXT SLOT
  output logic [16:0] estimate_re,
  output logic [16:0] estimate_im,

  // MEMORY TEST
  input  logic                         test_rst_n,
  input  logic                         test_selected,
  input  ric_pkg::ric_test_operation_t test_operation,
  output ric_pkg::ric_test_result_t    test_result
);

  localparam int LATENCY = ric_pkg::ENGINE_LATENCY;

  // Sample n reads its head word in phase 0 and its tail word in phase 2 of slot n + READ_AGE.
  localparam int READ_AGE = ric_pkg::DELAY_SLOTS - 4;

  // After a tail read in phase 2 the Q estimate loads its zero in phase 3 of the slot after next, 9
  // cycles later.
  localparam int FLUSH_CYCLES = 9;

  logic        clk_gated;
  logic        clk_write;
  logic        clk_read;
  logic        clk_live;

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]  output_cycle;            // only the slot bit is needed
  logic [7:0]  next_cycle;              // the phase bits serve only a check
  // verilator lint_on UNUSEDSIGNAL
  logic        write_live;
  logic        write_next;
  logic [1:0]  write_frame;
  logic        write_q;
  logic [7:0]  write_address_q;
  logic [15:0] overlap_write_re_q;
  logic [15:0] overlap_write_im_q;

  logic        live_load;
  logic [3:0]  frame_live_q;            // ring frame was last written by a live frame

  logic [4:0]  slot;
  logic [1:0]  slot_phase;
  logic [5:0]  read_position;
  logic [1:0]  head_frame;
  logic [4:0]  read_hop_age;
  logic        head_next;
  logic        tail_next;
  logic        read_next;
  logic [7:0]  read_address_next;
  logic        read_strobe_q;
  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic [31:0] read_word;
  logic        read_live;

  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  position_cycle;          // only the slot is needed
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]  window_position_next;
  logic [1:0]  phase_q;                 // slot phase, a copy beside the datapath
  logic [4:0]  window_position_q;       // m of the words that the operands take in this cycle
  logic [5:0]  window_index;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] rom_value;               // bit 15 is always zero
  logic [17:0] rom_triple;              // bit 17 is always zero and bit 0 equals the value's
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] window_data_q;
  logic [14:0] window_rom_q;
  logic [16:1] window_triple_q;
  logic [15:0] window_product;
  logic [16:0] product_extended;

  logic [3:0]  flush_count_q;
  logic        unit_active;
  logic        gate_enable;
  logic [16:0] overlap_estimate_re_q;
  logic [16:0] overlap_estimate_im_q;

  // WRITE SCHEDULE
  // Frame f leaves the engine in hop f + 6 and is written one cycle later at {f[1:0], n}. A frame that
  // was not active is not written, and the live flag of its ring frame is cleared instead.
  assign output_cycle = {1'b0, hop_cycle} - 8'(LATENCY % 128) + 8'd128;
  assign write_frame = hop_low + 2'd2;
  assign write_live = frame_active;
  assign write_next = output_cycle[6] && write_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_next;
    end
  end

  // The gates here are also open during the core reset. Simulators apply the asynchronous reset only
  // at its edge, and a register behind a closed gate would otherwise keep its power-up value when the
  // reset is already asserted at time 0.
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
      overlap_write_re_q <= '0;
      overlap_write_im_q <= '0;
    end else begin
      write_address_q <= {write_frame, out_index};
      overlap_write_re_q <= out_re;
      overlap_write_im_q <= out_im;
    end
  end

  // FRAME LIVE FLAGS
  // A ring frame's flag is loaded at the end of its write hop. Frame f's words are read in hops f + 7
  // to f + 9, and the frame that its ring frame held before is last read in hop f + 5.
  assign live_load = (hop_cycle == 7'(ric_pkg::HOP_CYCLES - 1));

  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_live_gate (
    .clk       (clk),
    .enable    (live_load || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_live)
  );
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk_live or negedge rst_n) begin
    if (!rst_n) begin
      frame_live_q <= '0;
    end else begin
      frame_live_q[write_frame] <= write_live;
    end
  end

  // READ SCHEDULE
  // Sample n = 32g + m reads x(g, m) in phase 0 and x(g - 1, m + 32) in phase 2 of slot n + 252. Each
  // read is decided in the cycle before it, so the head read of phase 3 looks one slot ahead. A read is
  // made only of a live frame that is not older than the reset. A valid sample makes both of its
  // frames live, and the estimate of an invalid one is dropped by the subtractor.
  assign slot = hop_cycle[6:2];
  assign slot_phase = hop_cycle[1:0];
  assign next_cycle = {1'b0, hop_cycle} + 8'd1;
  assign read_position = next_cycle[7:2] + 6'(32 - READ_AGE % 32);
  assign head_frame = hop_low - 2'(READ_AGE / 32 + 1) + {1'b0, read_position[5]};
  assign read_hop_age = {1'b0, hops_since_reset} + {4'd0, read_position[5]};

  assign head_next = frame_live_q[head_frame] && (read_hop_age >= 5'(READ_AGE / 32 + 1));
  assign tail_next = frame_live_q[head_frame - 2'd1] && (read_hop_age >= 5'(READ_AGE / 32 + 2));
  assign read_next = (slot_phase == 2'd3) ? head_next : (slot_phase == 2'd1) && tail_next;

  assign read_address_next = (slot_phase == 2'd3) ? {head_frame, 1'b0, read_position[4:0]}
                                                   : {head_frame - 2'd1, 1'b1, read_position[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe_q <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      read_strobe_q <= slot_phase[0];
      read_enable_q <= read_next;
    end
  end

  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_next || !rst_n),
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

  // RING
  ric_sram_2p u_overlap_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_rst_n    (test_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write_enable  (write_q),
    .write_address (write_address_q),
    .write_data    ({overlap_write_im_q, overlap_write_re_q}),
    .read_strobe   (read_strobe_q),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_word),
    .read_live      (read_live),
    .test_selected  (test_selected),
    .test_operation (test_operation),
    .test_result    (test_result)
  );

  // CLOCK GATE
  // Every read reloads the count, which keeps the gate open until the estimates have loaded the zeros
  // that follow the last read. That read is always a tail read, because a head read of frame g is
  // followed in the next slot by a head or tail read of the same frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count_q <= '0;
    end else if (read_enable_q) begin
      flush_count_q <= 4'(FLUSH_CYCLES);
    end else if (flush_count_q != 4'd0) begin
      flush_count_q <= flush_count_q - 4'd1;
    end
  end

  assign unit_active = (flush_count_q != 4'd0);

  // verilator lint_off SYNCASYNCNET
  assign gate_enable = unit_active || !rst_n;
  // verilator lint_on SYNCASYNCNET

  ric_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_gated)
  );

  // OPERAND SELECTS
  // The selects and the ROM index start at registers of their own, loaded a cycle ahead from the time
  // base, so that the sequencer's counter and its fan-out stay off the paths into the operands and
  // estimates. They run on the free clock like the counter they copy.
  assign position_cycle = hop_cycle + 7'd2;
  assign window_position_next = position_cycle[6:2] + 5'(32 - (READ_AGE + 1) % 32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      window_position_q <= 5'(32 - (READ_AGE + 1) % 32);
    end else begin
      phase_q <= slot_phase + 2'd1;
      window_position_q <= window_position_next;
    end
  end

  // OPERANDS
  // The gather shows the head word from phase 3 to phase 0 and the tail word from phase 1 to phase 2.
  // The data takes I in phases 3 and 1 and Q in phases 0 and 2, with w[m] for the head and w[m + 32]
  // for the tail. The gather is zero unless it holds a read word, and the ROM operand is cleared with
  // it, so a closed gate holds zeros.
  assign window_index = {phase_q[1] ^ phase_q[0], window_position_q};

  ric_window_rom u_window_rom (
    .index        (window_index),
    .value        (rom_value),
    .value_triple (rom_triple)
  );

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      window_data_q <= '0;
      window_rom_q <= '0;
      window_triple_q <= '0;
    end else begin
      window_data_q <= phase_q[0] ? read_word[15:0] : read_word[31:16];
      window_rom_q <= read_live ? rom_value[14:0] : '0;
      window_triple_q <= read_live ? rom_triple[16:1] : '0;
    end
  end

  // MULTIPLY
  ric_rom_multiplier u_window_multiply (
    .clk           (clk_gated),
    .rst_n         (rst_n),
    .in_data       (window_data_q),
    .in_rom        ({1'b0, window_rom_q}),
    .in_rom_triple ({1'b0, window_triple_q, window_rom_q[0]}),
    .out_product   (window_product)
  );

  // ESTIMATE
  // The product shows head I in phase 2, head Q in phase 3, tail I in phase 0 and tail Q in phase 1.
  // Each estimate loads its head product and adds its tail product two cycles later.
  assign product_extended = 17'(signed'(window_product));

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      overlap_estimate_re_q <= '0;
      overlap_estimate_im_q <= '0;
    end else begin
      case (phase_q)
        2'd0: overlap_estimate_re_q <= overlap_estimate_re_q + product_extended;
        2'd1: overlap_estimate_im_q <= overlap_estimate_im_q + product_extended;
        2'd2: overlap_estimate_re_q <= product_extended;
        default: overlap_estimate_im_q <= product_extended;
      endcase
    end
  end

  assign estimate_re = overlap_estimate_re_q;
  assign estimate_im = overlap_estimate_im_q;

  // GATED ADDRESSES AND WORD
  // Each access uses the address and word that the free clock would have loaded for it.
  // verilator lint_off SYNCASYNCNET
  write_current : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    write_q |-> (write_address_q == {$past(write_frame), $past(out_index)})
             && ({overlap_write_im_q, overlap_write_re_q} == $past({out_im, out_re}))
  );

  read_address_current : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    read_enable_q |-> read_address_q == $past(read_address_next)
  );

  // A read falls on a frame written one to three hops earlier, in a hop whose writes were enabled.
  logic        read_later;              // the head is frame h - 7, not h - 8
  logic        read_tail;
  logic [1:0]  hops_back;

  assign read_later = (slot >= 5'(READ_AGE % 32));
  assign read_tail = (slot_phase == 2'd2);
  assign hops_back = 2'(READ_AGE / 32 - 5) + 2'(read_tail) - 2'(read_later);

  // verilator lint_off TICKCOUNT
  overlap_read_was_written : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    read_enable_q |-> (hops_back == 2'd1) ? $past(write_live, 128)
                    : (hops_back == 2'd2) ? $past(write_live, 256)
                    : $past(write_live, 384)
  );

  // The flag of each ring frame that may be read in this hop equals write_live of its last write hop
  // since the reset, and is clear before that hop. The ring frame being written is not read in its write
  // hop, and with scan_en its flag loads in every cycle of that hop.
  for (genvar ring = 0; ring < 4; ring++) begin : live_check
    logic [1:0] hops_before;              // hops since the flag's write hop, less one

    assign hops_before = write_frame - 2'(ring) - 2'd1;

    frame_live_current : assert property (
      @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
      (hops_before != 2'd3)
      |-> frame_live_q[ring] == ((hops_since_reset <= 4'(hops_before)) ? 1'b0
                                : (hops_before == 2'd0) ? $past(write_live, 128)
                                : (hops_before == 2'd1) ? $past(write_live, 256)
                                : $past(write_live, 384))
    );
  end
  // verilator lint_on TICKCOUNT

  // The copies follow the sequencer's counter in every cycle.
  time_base_copy : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    (phase_q == slot_phase) && (window_index == {next_cycle[1], next_cycle[6:2] + 5'(32 - (READ_AGE + 1) % 32)})
  );

  // ESTIMATE SCHEDULE
  // The estimates are final only in the cycle in which the subtractor loads its difference, at the end
  // of phase 2, so each must hold its head product from four and three cycles before and its tail
  // product from two and one. The first slot after the reset reaches back into it.
  estimate_final_at_difference : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    (slot_phase == 2'd2) && ((hops_since_reset != 4'd0) || (slot != 5'd0))
    |-> (overlap_estimate_re_q == 17'(signed'($past(window_product, 4))) + 17'(signed'($past(window_product, 2))))
     && (overlap_estimate_im_q == 17'(signed'($past(window_product, 3))) + 17'(signed'($past(window_product, 1))))
  );

  // CLOSED GATE
  // A closed gate holds zero operands, product and estimates. The tree registers hold either their
  // reset value or the fixed pattern of zero operands, loaded at the last open edge, and both give a
  // zero product, so a free clock would load the same values.
  closed_holds_zero : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !gate_enable |-> ({window_data_q, window_rom_q, window_triple_q} == '0)
                  && ($past({window_data_q, window_rom_q, window_triple_q}) == '0)
                  && (window_product == '0) && (overlap_estimate_re_q == '0) && (overlap_estimate_im_q == '0)
  );

  // The ROM operand keeps 31 of the ROM's 34 bits. Every entry is below 2^15, so the value's bit 15
  // and the triple's bit 17 are zero, and 3w is odd exactly when w is.
  rom_spare_bits : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    (rom_value[15] == 1'b0) && (rom_triple[17] == 1'b0) && (rom_triple[0] == rom_value[0])
  );
  // verilator lint_on SYNCASYNCNET

endmodule

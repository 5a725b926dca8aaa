// Reorder and overlap buffer of four synthesized frames, and the estimate of each output sample.
module ric_overlap_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [6:0]  hop_cycle,
  input  logic [1:0]  hop_low,            // hop_count[1:0]
  input  logic [3:0]  hops_since_reset,
  input  logic        frame_active,       // the inverse frame leaving the engine in this hop is live

  // INVERSE OUTPUT INDEX AND SYNTHESIZED POINT THREE CYCLES LATER
  input  logic [5:0]  out_index,
  input  logic [15:0] synthesis_re,
  input  logic [15:0] synthesis_im,

  // DELAYED SAMPLE VALID, HELD FOR A SLOT FROM PHASE 0
  input  logic        delayed_valid,

  // ESTIMATE OF THAT SAMPLE, FROM PHASE 2 OF THE NEXT SLOT
  output logic [16:0] estimate_re,
  output logic [16:0] estimate_im,

  // MEMORY TEST
  input  logic                         test_rst_n,
  input  logic                         test_selected,
  input  ric_pkg::ric_test_operation_t test_operation,
  output ric_pkg::ric_test_result_t    test_result
);

  localparam int LATENCY = ric_pkg::ENGINE_LATENCY;

  // Engine output to the overlap write: synthesis input, two multiplier stages, write register.
  localparam int WRITE_DELAY = 4;

  // Sample n leaves the raw delay in slot n + 253 and is read here in that slot.
  localparam int READ_AGE = ric_pkg::DELAY_SLOTS - 3;

  // After the read of the last valid sample its estimate is loaded 4 cycles later, and the zero of
  // the next slot 4 cycles after that.
  localparam int FLUSH_CYCLES = 8;

  logic        clk_gated;
  logic        clk_write;
  logic        clk_read;
  logic        write_load;
  logic        read_load;
  logic [7:0]  read_address_next;
  logic        write_live;
  logic        read_tail;
  logic [1:0]  hops_back;

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]  output_cycle;            // only the slot bit is needed
  // verilator lint_on UNUSEDSIGNAL
  logic [WRITE_DELAY-2:0] write_pipe_q;
  logic [5:0]  index_pipe_q [WRITE_DELAY-1];
  logic        write_q;
  logic [7:0]  write_address_q;
  logic [15:0] overlap_write_re_q;
  logic [15:0] overlap_write_im_q;
  logic [1:0]  write_frame;

  logic [4:0]  slot;
  logic [1:0]  slot_phase;
  logic [5:0]  read_position;
  logic [1:0]  head_frame;
  logic [4:0]  read_hop_age;
  logic        read_strobe_q;
  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic [31:0] read_word;

  logic [3:0]  flush_count_q;
  logic        unit_active;
  logic        gate_enable;
  logic [15:0] overlap_head_re_q;
  logic [15:0] overlap_head_im_q;
  logic [16:0] overlap_estimate_re_q;
  logic [16:0] overlap_estimate_im_q;

  // WRITE SCHEDULE
  // Frame f is written in hop f + 6 at {f[1:0], n}. A frame that was not active is not written,
  // and its words keep frame f - 4. They are never read: frame f is read only for samples 32f to
  // 32f + 63 with valid set, and any such sample makes frame f active. Frames before frame 0 are
  // kept from the read by the age test below.
  assign output_cycle = {1'b0, hop_cycle} - 8'(LATENCY % 128) + 8'd128;
  assign write_frame = hop_low + 2'd2;
  assign write_live = frame_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pipe_q <= '0;
      write_q <= 1'b0;
    end else begin
      write_pipe_q <= {write_pipe_q[WRITE_DELAY-3:0], output_cycle[6] && write_live};
      write_q <= write_pipe_q[WRITE_DELAY-2];
    end
  end

  // The index, address and word registers load from the first output of a live frame to its last write.
  // The gates here are also open during the core reset. Simulators apply the asynchronous reset
  // only at its edge, and a register behind a closed gate would otherwise keep its power-up value
  // when the reset is already asserted at time 0.
  assign write_load = (output_cycle[6] && write_live) || (|write_pipe_q);

  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_write)
  );
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < WRITE_DELAY - 1; stage++) begin
        index_pipe_q[stage] <= '0;
      end
      write_address_q <= '0;
      overlap_write_re_q <= '0;
      overlap_write_im_q <= '0;
    end else begin
      index_pipe_q[0] <= out_index;
      for (int stage = 1; stage < WRITE_DELAY - 1; stage++) begin
        index_pipe_q[stage] <= index_pipe_q[stage-1];
      end
      write_address_q <= {write_frame, index_pipe_q[WRITE_DELAY-2]};
      overlap_write_re_q <= synthesis_re;
      overlap_write_im_q <= synthesis_im;
    end
  end

  // READ SCHEDULE
  // Sample n = 32g + m reads syn(g, m) in phase 1 and syn(g - 1, m + 32) in phase 2 of slot n + 253.
  // A frame before frame 0 has not been written since the reset and reads as zero, as does any
  // word of a sample that is not valid.
  assign slot = hop_cycle[6:2];
  assign slot_phase = hop_cycle[1:0];
  assign read_position = {1'b0, slot} - 6'(READ_AGE % 32);
  assign head_frame = hop_low + {1'b0, ~read_position[5]};
  assign read_hop_age = {1'b0, hops_since_reset} + {4'd0, ~read_position[5]};

  assign read_address_next = (slot_phase == 2'd0) ? {head_frame, 1'b0, read_position[4:0]}
                                                   : {head_frame - 2'd1, 1'b1, read_position[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe_q <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      read_strobe_q <= (slot_phase == 2'd0) || (slot_phase == 2'd1);
      if (slot_phase == 2'd0) begin
        read_enable_q <= delayed_valid && (read_hop_age >= 5'(READ_AGE / 32 + 1));
      end else begin
        read_enable_q <= (slot_phase == 2'd1) && delayed_valid && (read_hop_age >= 5'(READ_AGE / 32 + 2));
      end
    end
  end

  // The read address loads only for the two reads of a valid sample.
  assign read_load = ((slot_phase == 2'd0) || (slot_phase == 2'd1)) && delayed_valid;

  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load || !rst_n),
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
    .write_enable  (write_q),
    .write_address (write_address_q),
    .write_data    ({overlap_write_im_q, overlap_write_re_q}),
    .read_strobe   (read_strobe_q),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_word),
    .test_selected  (test_selected),
    .test_operation (test_operation),
    .test_result    (test_result)
  );

  // CLOCK GATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count_q <= '0;
    end else if (read_enable_q && (slot_phase == 2'd1)) begin
      flush_count_q <= 4'(FLUSH_CYCLES);
    end else if (flush_count_q != 4'd0) begin
      flush_count_q <= flush_count_q - 4'd1;
    end
  end

  assign unit_active = (flush_count_q != 4'd0);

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

  // OVERLAP SUM
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      overlap_head_re_q <= '0;
      overlap_head_im_q <= '0;
      overlap_estimate_re_q <= '0;
      overlap_estimate_im_q <= '0;
    end else begin
      if (slot_phase == 2'd0) begin
        overlap_head_re_q <= read_word[15:0];
        overlap_head_im_q <= read_word[31:16];
      end
      if (slot_phase == 2'd1) begin
        overlap_estimate_re_q <= 17'(signed'(overlap_head_re_q)) + 17'(signed'(read_word[15:0]));
        overlap_estimate_im_q <= 17'(signed'(overlap_head_im_q)) + 17'(signed'(read_word[31:16]));
      end
    end
  end

  assign estimate_re = overlap_estimate_re_q;
  assign estimate_im = overlap_estimate_im_q;

  // GATED ADDRESSES AND WORD
  // Each access uses the address and word that the free clock would have loaded for it.
  // verilator lint_off SYNCASYNCNET
  write_current : assert property (
    @(posedge clk) disable iff (!rst_n)
    write_q |-> (write_address_q == {$past(write_frame), $past(out_index, WRITE_DELAY)})
             && ({overlap_write_im_q, overlap_write_re_q} == $past({synthesis_im, synthesis_re}))
  );

  read_address_current : assert property (
    @(posedge clk) disable iff (!rst_n)
    read_enable_q |-> read_address_q == $past(read_address_next)
  );

  // A read falls on a frame written one to three hops earlier, in a hop whose writes were enabled.
  assign read_tail = (slot_phase == 2'd2);
  assign hops_back = 2'd1 + 2'(read_tail) + 2'(read_position[5]);

  // verilator lint_off TICKCOUNT
  overlap_read_was_written : assert property (
    @(posedge clk) disable iff (!rst_n)
    read_enable_q |-> (hops_back == 2'd1) ? $past(write_live, 128)
                    : (hops_back == 2'd2) ? $past(write_live, 256)
                    : $past(write_live, 384)
  );
  // verilator lint_on TICKCOUNT
  // verilator lint_on SYNCASYNCNET

endmodule

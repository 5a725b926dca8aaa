// Ring of the last 128 input samples for the window, with the tracker's position histories above it.
module ric_frame_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [6:0]  hop_cycle,
  input  logic [1:0]  hop_low,            // hop_count[1:0]
  input  logic [3:0]  hops_since_reset,

  // SAMPLE OF THE CURRENT SLOT
  input  logic        sample_valid,
  input  logic [11:0] sample_re,
  input  logic [11:0] sample_im,
  input  logic        sample_start,
  input  logic        sample_inside,

  // POINT OF THE FRAME BEING READ
  output logic        point_strobe,       // point_index is a point of the frame being read
  output logic [5:0]  point_index,
  output logic        point_valid,
  output logic [11:0] point_re,
  output logic [11:0] point_im,
  output logic        point_start,
  output logic        point_inside,
  output logic        point_first,        // the frame being read is frame 0

  // FRAME ACTIVITY FOR THE ENGINE
  output logic        forward_active,      // frame h - 2 has a valid point, held for hop h

  // TRACKER HISTORIES
  input  logic        history_write,       // outside sample writes
  input  logic [3:0]  history_address,
  input  logic [23:0] history_entry,
  input  logic        history_read,        // macro read in the next cycle, outside frame reads
  input  logic [3:0]  history_read_address,
  output logic [23:0] history_word,        // gathered three cycles after the macro read

  // MEMORY TEST
  input  logic                         test_rst_n,
  input  logic                         test_selected,
  input  ric_pkg::ric_test_operation_t test_operation,
  output ric_pkg::ric_test_result_t    test_result
);

  // Point j of frame h - 2 is read in hop cycle j - READ_LEAD of hop h, so that after the gather
  // (3 cycles) and the window (4 cycles) it reaches the engine in hop cycle j.
  localparam int READ_LEAD = 7;
  localparam int GATHER_DELAY = 3;
  localparam logic [3:0] HISTORY_BASE = 4'b1000;   // words 128 to 143

  logic [6:0]  slot_index;
  logic        slot_decide;
  logic        pass_end;
  logic        word_nonzero;
  logic        write_next;
  logic [6:0]  write_address_q;
  logic        write_q;
  logic        clk_write;
  logic        ram_write;
  logic [7:0]  ram_write_address;
  logic [31:0] ram_write_data;

  logic [3:0]  hop_nonzero_q;             // ring hop may hold a nonzero word
  logic        pass_nonzero_q;            // a nonzero word was written in this pass
  logic        hop_valid_q;               // a valid sample was written in this hop
  logic [1:0]  valid_history_q;           // hops h - 1 and h - 2 had a valid sample
  logic [3:0]  hop_nonzero_next;
  logic        pass_nonzero_next;
  logic        hop_valid_next;
  logic [1:0]  valid_history_next;
  logic        hop_end;
  logic        flags_load;
  logic        clk_flags;

  logic [7:0]  read_cycle;
  logic        read_next;
  logic [1:0]  read_hop_low;
  logic [4:0]  read_hop_age;
  logic [6:0]  read_address_next;
  logic        read_access_next;
  logic [7:0]  read_select_next;
  logic [7:0]  read_address_q;
  logic        clk_read;
  logic        read_strobe_q;
  logic        read_enable_q;
  logic [6:0]  gather_cycle;
  logic [7:0]  gather_wide;
  logic [31:0] write_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] read_word;  // bits 31:27 are written as zero and never read
  // verilator lint_on UNUSEDSIGNAL

  assign slot_index = {hop_low, hop_cycle[6:2]};
  assign write_word = {5'd0, sample_inside, sample_start, sample_valid, sample_im, sample_re};
  assign word_nonzero = (write_word != '0);

  // WRITE SCHEDULE
  // The write of a slot is decided in its phase 0 and made in phase 1, from the sample register. A
  // zero word into a ring hop that holds only zeros is skipped, since the word is already there.
  // Note that an empty slot inside a chirp carries inside, so its word is not zero.
  assign slot_decide = (hop_cycle[1:0] == 2'd0);
  assign pass_end = slot_decide && (hop_cycle[6:2] == 5'd31);
  assign write_next = slot_decide && (hop_nonzero_q[hop_low] || word_nonzero);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_next;
    end
  end

  // The write address loads only for a write and is used only in that write's cycle.
  // The gates are also open during the core reset. Simulators apply the asynchronous reset only at
  // its edge, and a register behind a closed gate would otherwise keep its power-up value when the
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
    end else begin
      write_address_q <= slot_index;
    end
  end

  // PORT A
  // Samples are written in phase 1 and the tracker's history entries in another phase, so the
  // sample write selects.
  assign ram_write = write_q || history_write;
  assign ram_write_address = write_q ? {1'b0, write_address_q} : {HISTORY_BASE, history_address};
  assign ram_write_data = write_q ? write_word : {8'd0, history_entry};

  // RING HOP FLAGS
  // A hop's flag is replaced at the end of each write pass over it by whether the pass wrote a
  // nonzero word. Until then it describes the previous pass, which is what the hop still holds
  // wherever this pass skipped. Flags are set by the reset because the content is unknown.
  assign hop_end = (hop_cycle == 7'd127);

  always_comb begin
    hop_nonzero_next = hop_nonzero_q;
    pass_nonzero_next = pass_nonzero_q;
    hop_valid_next = hop_valid_q;
    valid_history_next = valid_history_q;
    if (slot_decide) begin
      pass_nonzero_next = pass_nonzero_q || word_nonzero;
      hop_valid_next = hop_valid_q || sample_valid;
      if (pass_end) begin
        hop_nonzero_next[hop_low] = pass_nonzero_q || word_nonzero;
        pass_nonzero_next = 1'b0;
      end
    end
    if (hop_end) begin
      valid_history_next = {valid_history_q[0], hop_valid_q};
      hop_valid_next = 1'b0;
    end
  end

  assign flags_load = (slot_decide && (word_nonzero || pass_nonzero_q || pass_end)) || hop_end;

  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (flags_load || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_flags)
  );
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      hop_nonzero_q <= '1;
      pass_nonzero_q <= 1'b0;
      hop_valid_q <= 1'b0;
      valid_history_q <= '0;
    end else begin
      hop_nonzero_q <= hop_nonzero_next;
      pass_nonzero_q <= pass_nonzero_next;
      hop_valid_q <= hop_valid_next;
      valid_history_q <= valid_history_next;
    end
  end

  // Frame h - 2 holds the samples of hops h - 2 and h - 1. Frame -1 is not read after the reset.
  assign forward_active = (|valid_history_q) && (hops_since_reset >= 4'd2);

  // READ SCHEDULE
  // The read of the next cycle is set up one cycle ahead. Frames before frame 0 hold samples from
  // before the reset and are not read, which turns their points into zeros with cleared flags. A
  // ring hop that holds only zeros is not read either, and its points gather as the same zeros.
  // The ring keeps four hops: hop h writes one, frame h - 2 is read from the next two older ones
  // and the oldest is spare.
  assign read_cycle = {1'b0, hop_cycle} + 8'(READ_LEAD + 1);
  assign read_next = (read_cycle[6] == 1'b0);
  assign read_hop_low = hop_low + {1'b0, read_cycle[7]} - 2'd2;
  assign read_hop_age = {1'b0, hops_since_reset} + {4'd0, read_cycle[7]};
  assign read_address_next = {read_hop_low, 5'd0} + {1'b0, read_cycle[5:0]};
  assign read_access_next = read_next && (read_hop_age >= 5'd2) && hop_nonzero_q[read_address_next[6:5]];

  // History reads fall in the half hop without frame reads.
  assign read_select_next = history_read ? {HISTORY_BASE, history_read_address} : {1'b0, read_address_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe_q <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      read_strobe_q <= read_next || history_read;
      read_enable_q <= read_access_next || history_read;
    end
  end

  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_access_next || history_read || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_read)
  );
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_address_q <= '0;
    end else begin
      read_address_q <= read_select_next;
    end
  end

  // RING
  ric_sram_2p u_frame_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_rst_n    (test_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_strobe   (read_strobe_q),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_word),
    .read_live      (),
    .test_selected  (test_selected),
    .test_operation (test_operation),
    .test_result    (test_result)
  );

  // POINT OUT
  // History words pass the gather while point_strobe is low, so the window takes none of them.
  assign gather_cycle = gather_wide[6:0];
  assign gather_wide = {1'b0, hop_cycle} + 8'(READ_LEAD - GATHER_DELAY);
  assign point_strobe = (gather_cycle[6] == 1'b0);
  assign point_index = gather_cycle[5:0];
  assign point_re = read_word[11:0];
  assign point_im = read_word[23:12];
  assign point_valid = read_word[24];
  assign point_start = read_word[25];
  assign point_inside = read_word[26];
  assign history_word = read_word[23:0];

  // Frame 0 is gathered in hop 2, the first points of it late in hop 1.
  assign point_first = (({1'b0, hops_since_reset} + {4'd0, gather_wide[7]}) == 5'd2);

  // GATE AND SCHEDULE CHECKS
  // Each access uses the address that the free clock would have loaded in the cycle before it, and
  // the flags hold their next value while their gate is closed. No ring hop is read in the hop
  // that writes it, so a read always sees a finished pass.
  // verilator lint_off SYNCASYNCNET
  write_address_current : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    write_q |-> write_address_q == slot_index
  );

  read_address_current : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    read_enable_q |-> read_address_q == $past(read_select_next)
  );

  flags_closed_hold : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !flags_load |-> {hop_nonzero_next, pass_nonzero_next, hop_valid_next, valid_history_next}
                    == {hop_nonzero_q, pass_nonzero_q, hop_valid_q, valid_history_q}
  );

  read_outside_write_pass : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    read_next |-> read_address_next[6:5] != hop_low
  );

  // Each port makes one access a cycle. Samples stay below word 128 and history entries in words
  // 128 to 143, and no history word is read in the cycle that writes one.
  history_write_apart : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !(write_q && history_write)
  );

  history_read_apart : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !(read_next && history_read)
  );

  ring_and_history_words : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    ram_write |-> (ram_write_address < 8'd128) == write_q && ram_write_address < 8'd144
  );

  history_read_words : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    read_enable_q |-> (read_address_q >= 8'd128) == $past(history_read) && read_address_q < 8'd144
  );

  history_read_not_written : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    $past(history_read) |-> !history_write
  );
  // verilator lint_on SYNCASYNCNET

endmodule

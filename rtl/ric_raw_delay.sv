// 256-slot delay of the raw sample with its flags and beat phase.
module ric_raw_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  slot,
  input  logic [1:0]  slot_phase,
  input  logic [2:0]  hop_low,            // hop_count[2:0]
  input  logic [3:0]  hops_since_reset,

  // SAMPLE OF THE CURRENT SLOT
  input  logic        sample_valid,
  input  logic [11:0] sample_re,
  input  logic [11:0] sample_im,
  input  logic        sample_last,
  input  logic        sample_start,
  input  logic [1:0]  sample_phase,

  // DELAYED SAMPLE, ENTERED 253 SLOTS EARLIER, HELD FOR A SLOT FROM PHASE 0
  output logic        delayed_valid,
  output logic [11:0] delayed_re,
  output logic [11:0] delayed_im,
  output logic        delayed_last,
  output logic        delayed_start,
  output logic [1:0]  delayed_phase,

  // MEMORY TEST
  input  logic                         test_rst_n,
  input  logic                         test_selected,
  input  ric_pkg::ric_test_operation_t test_operation,
  output ric_pkg::ric_test_result_t    test_result
);

  // Sample n is read in phase 1 of slot n + READ_AGE, shows at the gather from slot n + READ_AGE + 1,
  // and its output beat leaves in slot n + READ_AGE + 3.
  localparam int READ_AGE = ric_pkg::DELAY_SLOTS - 4;

  logic [7:0]  slot_index;
  logic [7:0]  read_index;
  logic        word_nonzero;
  logic        read_next;
  logic        write_next;
  logic        pass_end;
  logic [7:0]  address_next;
  logic [7:0]  address_q;
  logic        clk_address;
  logic        write_q;
  logic        read_strobe_q;
  logic        read_enable_q;
  logic        read_age_ok;
  logic [31:0] write_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] read_word;  // bits 31:29 are written as zero and never read
  // verilator lint_on UNUSEDSIGNAL

  logic [7:0]  hop_nonzero_q;             // ring hop may hold a nonzero word
  logic        pass_nonzero_q;            // a nonzero word was written in this pass
  logic [7:0]  hop_nonzero_next;
  logic        pass_nonzero_next;
  logic        flags_load;
  logic        clk_flags;

  assign slot_index = {hop_low, slot};
  assign read_index = slot_index - 8'(READ_AGE);
  assign write_word = {3'd0, sample_phase, sample_start, sample_last, sample_valid, sample_im, sample_re};
  assign word_nonzero = (write_word != '0);

  // Slot t holds the sample entered READ_AGE slots earlier only from slot READ_AGE after the reset on.
  assign read_age_ok = (hops_since_reset > 4'(READ_AGE / 32))
                    || ((hops_since_reset == 4'(READ_AGE / 32)) && (slot >= 5'(READ_AGE % 32)));

  // ACCESS SCHEDULE
  // Read in phase 1 and write in phase 2 of each slot, never both in one cycle. The write is decided
  // in phase 1 from the sample register. A zero word into a ring hop that holds only zeros is
  // skipped, and a ring hop that holds only zeros is not read, which gathers the same zero word.
  assign read_next = (slot_phase == 2'd0) && read_age_ok && hop_nonzero_q[read_index[7:5]];
  assign write_next = (slot_phase == 2'd1) && (hop_nonzero_q[hop_low] || word_nonzero);
  assign address_next = (slot_phase == 2'd0) ? read_index : slot_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_strobe_q <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      write_q <= write_next;
      read_strobe_q <= (slot_phase == 2'd0);
      read_enable_q <= read_next;
    end
  end

  // ADDRESS
  // The gates are also open during the core reset. Simulators apply the asynchronous reset only at
  // its edge, and a register behind a closed gate would otherwise keep its power-up value when the
  // reset is already asserted at time 0.
  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (read_next || write_next || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_address)
  );
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk_address or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
    end else begin
      address_q <= address_next;
    end
  end

  // RING HOP FLAGS
  // A hop's flag is replaced at the end of each write pass over it by whether the pass wrote a
  // nonzero word. The reads of a hop during its own pass are four slots ahead of the writes, so
  // they find the previous pass, which the flag still describes. Flags are set by the reset because
  // the content is unknown.
  assign pass_end = (slot_phase == 2'd1) && (slot == 5'd31);

  always_comb begin
    hop_nonzero_next = hop_nonzero_q;
    pass_nonzero_next = pass_nonzero_q;
    if (slot_phase == 2'd1) begin
      pass_nonzero_next = pass_nonzero_q || word_nonzero;
      if (pass_end) begin
        hop_nonzero_next[hop_low] = pass_nonzero_q || word_nonzero;
        pass_nonzero_next = 1'b0;
      end
    end
  end

  assign flags_load = (slot_phase == 2'd1) && (word_nonzero || pass_nonzero_q || pass_end);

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
    end else begin
      hop_nonzero_q <= hop_nonzero_next;
      pass_nonzero_q <= pass_nonzero_next;
    end
  end

  // RING
  ric_sram_1p u_delay_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_rst_n   (test_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .address      (address_q),
    .write_enable (write_q),
    .write_data   (write_word),
    .read_strobe  (read_strobe_q),
    .read_enable  (read_enable_q),
    .read_data    (read_word),
    .test_selected  (test_selected),
    .test_operation (test_operation),
    .test_result    (test_result)
  );

  // DELAYED SAMPLE
  assign delayed_re = read_word[11:0];
  assign delayed_im = read_word[23:12];
  assign delayed_valid = read_word[24];
  assign delayed_last = read_word[25];
  assign delayed_start = read_word[26];
  assign delayed_phase = read_word[28:27];

  // GATE CHECKS
  // Each access uses the address that the free clock would have loaded in the cycle before it, and
  // the flags hold their next value while their gate is closed.
  // verilator lint_off SYNCASYNCNET
  address_current : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    write_q || read_enable_q |-> address_q == $past(address_next)
  );

  flags_closed_hold : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !flags_load |-> {hop_nonzero_next, pass_nonzero_next} == {hop_nonzero_q, pass_nonzero_q}
  );
  // verilator lint_on SYNCASYNCNET

endmodule

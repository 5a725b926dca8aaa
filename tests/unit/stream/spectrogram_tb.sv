// Spectrogram write and masked read-back against the folded-distance rule of the mask.
`timescale 1ns/1ps

module spectrogram_tb #(
  parameter int ENGINE_WIDTH = ric_pkg::ENGINE_WIDTH_DEFAULT
);

  localparam realtime CORE_HALF = 3.57ns;
  localparam int LATENCY = ric_pkg::ENGINE_LATENCY;
  localparam int LATCH = ric_pkg::MASK_LATCH_CYCLE;
  localparam int HOPS = 120;

  // An engine narrower than 16 bits sends its words with the low bits at zero.
  localparam logic [15:0] ENGINE_MASK = 16'hFFFF << ((ENGINE_WIDTH < 16) ? 16 - ENGINE_WIDTH : 0);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CORE_HALF) clk = ~clk;

  // TIME BASE
  logic [6:0]  hop_cycle;
  logic [4:0]  slot;
  logic [1:0]  slot_phase;
  logic [15:0] hop_count;
  logic [3:0]  hops_since_reset;
  logic        frame_start;
  logic        inverse_slot;

  ric_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .hop_cycle        (hop_cycle),
    .slot             (slot),
    .slot_phase       (slot_phase),
    .hop_count        (hop_count),
    .hops_since_reset (hops_since_reset),
    .frame_start      (frame_start),
    .inverse_slot     (inverse_slot)
  );

  // STIMULUS
  // Forward outputs of frame f carry a word made of f and the bin. Lines change at the latch edge.
  logic [5:0]  out_index = '0;
  logic [15:0] out_re = '0;
  logic [15:0] out_im = '0;
  logic        frame_any_valid = 1'b0;
  logic [3:0]  mask_enable = '0;
  logic [23:0] mask_centre = '0;
  logic [19:0] mask_width = '0;
  logic [15:0] mask_re;
  logic [15:0] mask_im;
  logic        synthesis_active;

  ric_spectrogram #(
    .ENGINE_WIDTH (ENGINE_WIDTH)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .hop_cycle        (hop_cycle),
    .hop_low          (hop_count[2:0]),
    .hops_since_reset (hops_since_reset),
    .out_index        (out_index),
    .out_re           (out_re),
    .out_im           (out_im),
    .frame_any_valid  (frame_any_valid),
    .mask_enable      (mask_enable),
    .mask_centre      (mask_centre),
    .mask_width       (mask_width),
    .mask_re          (mask_re),
    .mask_im          (mask_im),
    .synthesis_active (synthesis_active),
    .test_rst_n       (rst_n),
    .test_selected    ('0),
    .test_operation   ('0),
    // verilator lint_off PINCONNECTEMPTY
    .test_result      ()
    // verilator lint_on PINCONNECTEMPTY
  );

  function automatic logic [31:0] bin_word(int frame, int k);
    return {16'(frame * 977 + k * 31 + 5) & ENGINE_MASK, 16'(frame * 13 - k * 1021) & ENGINE_MASK};
  endfunction

  function automatic logic [5:0] bit_reverse(logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  function automatic int fold64(int value);
    return ((value % 64) + 64 + 32) % 64 - 32;
  endfunction

  // Mask rule: bin k passes when the folded distance to an enabled centre is at most its width.
  function automatic logic passes(int k, logic [3:0] enable, logic [23:0] centre, logic [19:0] width);
    int distance;
    for (int line = 0; line < 4; line++) begin
      distance = fold64(k - int'($signed(centre[6*line +: 6])));
      if (distance < 0) distance = -distance;
      if (enable[line] && (distance <= int'(width[5*line +: 5]))) return 1'b1;
    end
    return 1'b0;
  endfunction

  int cycle = -1;
  int hop;
  int point;
  logic any_valid [int];
  logic [3:0]  lines_enable [int];
  logic [23:0] lines_centre [int];
  logic [19:0] lines_width [int];
  int errors = 0;
  int passed_bins = 0;
  int blocked_bins = 0;

  always @(negedge clk) begin
    int frame;
    int k;
    logic [31:0] expected;
    if (cycle >= 0) begin
      hop = cycle / 128;

      // Masked read-back of frame hop - 5 in hop cycles 64 to 127
      if (cycle % 128 >= 64) begin
        frame = hop - 5;
        k = cycle % 128 - 64;
        expected = '0;
        if ((frame >= 0) && any_valid[frame + 2]) begin
          if (passes(k, lines_enable[hop], lines_centre[hop], lines_width[hop])) begin
            expected = bin_word(frame, k);
            passed_bins++;
          end else begin
            blocked_bins++;
          end
        end
        if ({mask_im, mask_re} != expected) begin
          errors++;
          if (errors < 10) $display("hop %0d bin %0d: %08x, expected %08x", hop, k, {mask_im, mask_re}, expected);
        end
      end

      // Engine outputs of this cycle: forward point p of the slot that started LATENCY cycles earlier
      point = (cycle - LATENCY) % 128;
      frame = (cycle - LATENCY) / 128 - 2;
      out_index = 6'($urandom);
      out_re = 16'($urandom) & ENGINE_MASK;
      out_im = 16'($urandom) & ENGINE_MASK;
      if ((cycle >= LATENCY) && (point < 64)) begin
        out_index = bit_reverse(6'(point));
        {out_im, out_re} = bin_word(frame, int'(out_index));
      end

      // Frame summary of frame hop - 2 from hop cycle 60, lines of the next pass after the latch edge
      if (cycle % 128 == 59) begin
        any_valid[hop] = ($urandom_range(0, 99) < 85);
        frame_any_valid = any_valid[hop];
      end
      if (cycle % 128 == LATCH) begin
        lines_enable[hop] = 4'($urandom);
        lines_centre[hop] = 24'($urandom);
        lines_width[hop] = {5'($urandom_range(0, 8)), 5'($urandom_range(0, 3)), 5'($urandom_range(0, 31)),
                            5'($urandom_range(0, 12))};
      end
      if (cycle % 128 == LATCH + 1) begin
        mask_enable = lines_enable[hop];
        mask_centre = lines_centre[hop];
        mask_width = lines_width[hop];
      end
    end
  end

  initial begin
    for (int h = 0; h < HOPS + 8; h++) begin
      any_valid[h] = 1'b0;
      lines_enable[h] = '0;
      lines_centre[h] = '0;
      lines_width[h] = '0;
    end
    $assertoff;
    repeat (3) @(posedge clk);
    $asserton;
    #1ns;
    rst_n = 1'b1;
    cycle = 0;
    repeat (HOPS * 128) begin
      @(posedge clk);
      #1ns;
      cycle++;
    end
    $display("%0d bins passed, %0d blocked", passed_bins, blocked_bins);
    if ((errors == 0) && (passed_bins > 1000) && (blocked_bins > 1000)) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

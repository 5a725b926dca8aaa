// Unit bench of the ridge detector and tracker against the frame-level model's vectors.
module tracker_tb;
  import ric_pkg::*;

  localparam int MAX_FRAMES = 512;
  localparam int FORWARD_CYCLE = ENGINE_LATENCY;
  localparam int INVERSE_CYCLE = (64 + ENGINE_LATENCY) % HOP_CYCLES;
  localparam int DONE_DELAY = 67;

  // VECTORS
  logic [31:0] spectrum [MAX_FRAMES*64];
  logic [63:0] frames [MAX_FRAMES];
  logic [21:0] peaks [MAX_FRAMES];
  logic [37:0] gates [MAX_FRAMES];   // held gates above the open gates
  logic [47:0] masks [MAX_FRAMES];
  logic [82:0] status [MAX_FRAMES];
  logic [31:0] count [1];
  int frame_count;

  initial begin
    $readmemh({`VECTORS, "/bins.hex"}, spectrum);
    $readmemh({`VECTORS, "/frames.hex"}, frames);
    $readmemh({`VECTORS, "/peaks.hex"}, peaks);
    $readmemh({`VECTORS, "/gates.hex"}, gates);
    $readmemh({`VECTORS, "/masks.hex"}, masks);
    $readmemh({`VECTORS, "/status.hex"}, status);
    $readmemh({`VECTORS, "/count.hex"}, count);
    frame_count = int'(count[0]);
  end

  // DEVICE
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [6:0]  hop_cycle;
  logic        out_start;
  logic        out_inverse;
  logic [5:0]  out_index;
  logic [15:0] out_re;
  logic [15:0] out_im;
  logic        new_chirp;
  logic        inside_end;
  ric_config_t pending_config;
  logic [1:0]  gate_open;
  logic [11:0] gate_centre;
  logic [4:0]  gate_width;
  logic [1:0]  held_gate_open;
  logic [11:0] held_gate_centre;
  logic [4:0]  held_gate_width;
  logic        peak_done;
  logic [2:0]  peak_found;
  logic [17:0] peak_bin;
  logic [3:0]  mask_enable;
  logic [23:0] mask_centre;
  logic [19:0] mask_width;
  ric_status_t track_status;
  logic        status_request;

  always #5 clk = ~clk;

  ric_ridge_detect u_ridge_detect (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .out_start        (out_start),
    .out_inverse      (out_inverse),
    .out_index        (out_index),
    .out_re           (out_re),
    .out_im           (out_im),
    .new_chirp        (new_chirp),
    .inside_end       (inside_end),
    .pending_config   (pending_config),
    .gate_open        (gate_open),
    .gate_centre      (gate_centre),
    .gate_width       (gate_width),
    .held_gate_open   (held_gate_open),
    .held_gate_centre (held_gate_centre),
    .held_gate_width  (held_gate_width),
    .peak_done        (peak_done),
    .peak_found       (peak_found),
    .peak_bin         (peak_bin)
  );

  ric_ridge_tracker u_ridge_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .hop_cycle        (hop_cycle),
    .out_start        (out_start),
    .out_inverse      (out_inverse),
    .new_chirp        (new_chirp),
    .inside_end       (inside_end),
    .pending_config   (pending_config),
    .peak_done        (peak_done),
    .peak_found       (peak_found),
    .peak_bin         (peak_bin),
    .gate_open        (gate_open),
    .gate_centre      (gate_centre),
    .gate_width       (gate_width),
    .held_gate_open   (held_gate_open),
    .held_gate_centre (held_gate_centre),
    .held_gate_width  (held_gate_width),
    .mask_enable      (mask_enable),
    .mask_centre      (mask_centre),
    .mask_width       (mask_width),
    .track_status     (track_status),
    .status_request   (status_request)
  );

  // STIMULUS AND CHECKS
  // Inputs change and outputs are read at the falling edge, half a cycle away from every gated edge.
  int errors = 0;
  int strobes = 0;
  int statuses = 0;
  int masks_checked = 0;
  int expected_strobes = 0;
  int expected_statuses = 0;

  function automatic logic [5:0] reverse(logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  task automatic fail(string what, int frame, logic [95:0] seen, logic [95:0] wanted);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s frame %0d: seen %h, expected %h", what, frame, seen, wanted);
    end
  endtask

  initial begin
    int cycle;
    int hop;
    int phase;
    int frame;
    int point;
    logic forward;
    logic [21:0] peak_expect;
    logic [82:0] status_expect;
    logic [37:0] gates_seen;

    for (int f = 0; f < frame_count; f++) begin
      expected_strobes += int'(peaks[f][21]);
      expected_statuses += int'(status[f][82]);
    end

    hop_cycle = '0;
    out_start = 1'b0;
    out_inverse = 1'b0;
    out_index = '0;
    out_re = '0;
    out_im = '0;
    new_chirp = 1'b0;
    inside_end = 1'b0;
    pending_config = CONFIG_DEFAULT;
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < (frame_count + 6) * HOP_CYCLES; cycle++) begin
      @(negedge clk);
      hop = cycle / HOP_CYCLES;
      phase = cycle % HOP_CYCLES;
      hop_cycle = 7'(phase);

      // ENGINE OUTPUT
      out_start = 1'b0;
      out_inverse = 1'b0;
      out_index = 6'($urandom);
      out_re = 16'($urandom);
      out_im = 16'($urandom);
      new_chirp = 1'($urandom);
      inside_end = 1'($urandom);
      forward = 1'b0;
      frame = 0;
      point = 0;
      if (phase >= FORWARD_CYCLE) begin
        forward = 1'b1;
        frame = hop - 2;
        point = phase - FORWARD_CYCLE;
      end else if (phase < FORWARD_CYCLE + 64 - HOP_CYCLES) begin
        forward = 1'b1;
        frame = hop - 3;
        point = phase + HOP_CYCLES - FORWARD_CYCLE;
      end else if (phase >= INVERSE_CYCLE && phase < INVERSE_CYCLE + 64) begin
        out_inverse = phase == INVERSE_CYCLE;
        out_start = phase == INVERSE_CYCLE;
        out_index = reverse(6'(phase - INVERSE_CYCLE));
      end
      if (forward) begin
        out_index = reverse(6'(point));
        out_start = point == 0;
        {out_im, out_re} = (frame >= 0 && frame < frame_count) ? spectrum[frame * 64 + int'(out_index)] : 32'd0;
        if (point == 0) begin
          new_chirp = (frame >= 0 && frame < frame_count) ? frames[frame][1] : 1'b0;
          inside_end = (frame >= 0 && frame < frame_count) ? frames[frame][0] : 1'b0;
          if (frame >= 0 && frame < frame_count) begin
            pending_config = frames[frame][63:16];
          end
        end
      end

      // GATES AT THE FORWARD START
      gates_seen = {held_gate_open, held_gate_centre, held_gate_width, gate_open, gate_centre, gate_width};
      if (forward && out_start && frame >= 0 && frame < frame_count) begin
        if (gates_seen != gates[frame]) begin
          fail("gates", frame, 96'(gates_seen), 96'(gates[frame]));
        end
      end

      // SEARCH RESULTS
      if (peak_done) begin
        frame = (cycle - FORWARD_CYCLE - DONE_DELAY) / HOP_CYCLES - 2;
        peak_expect = (frame >= 0 && frame < frame_count) ? peaks[frame] : '0;
        strobes++;
        if ((cycle - FORWARD_CYCLE - DONE_DELAY) % HOP_CYCLES != 0 || !peak_expect[21]) begin
          fail("unexpected search strobe", frame, 96'(cycle), 96'(0));
        end else begin
          for (int s = 0; s < 3; s++) begin
            if (peak_found[s] != peak_expect[18+s] || (peak_found[s] && peak_bin[6*s +: 6] != peak_expect[6*s +: 6])) begin
              fail($sformatf("search %0d", s), frame, 96'({peak_found[s], peak_bin[6*s +: 6]}),
                   96'({peak_expect[18+s], peak_expect[6*s +: 6]}));
            end
          end
        end
      end

      // STATUS
      if (status_request) begin
        frame = hop - 3;
        status_expect = (frame >= 0 && frame < frame_count) ? status[frame] : '0;
        statuses++;
        if (!status_expect[82]) begin
          fail("unexpected status", frame, 96'(track_status), 96'(0));
        end else if ({track_status.chirp_count, track_status.track_valid, track_status.slope0, track_status.start0,
                      track_status.slope1, track_status.start1} != status_expect[81:0]) begin
          fail("status", frame, 96'({track_status.chirp_count, track_status.track_valid, track_status.slope0,
               track_status.start0, track_status.slope1, track_status.start1}), 96'(status_expect[81:0]));
        end
        if (track_status.beat_overflow) begin
          fail("beat_overflow driven", frame, 96'(1), 96'(0));
        end
      end

      // MASK LINES OF THE INVERSE SLOT
      if (phase == MASK_LATCH_CYCLE + 1) begin
        frame = hop - 5;
        if (frame < frame_count - 1) begin
          masks_checked++;
          if ({mask_enable, mask_centre, mask_width} != (frame >= 0 ? masks[frame] : 48'd0)) begin
            fail("mask lines", frame, 96'({mask_enable, mask_centre, mask_width}), 96'(frame >= 0 ? masks[frame] : 48'd0));
          end
        end
      end
    end

    if (strobes != expected_strobes) begin
      fail("search strobe count", -1, 96'(strobes), 96'(expected_strobes));
    end
    if (statuses != expected_statuses) begin
      fail("status count", -1, 96'(statuses), 96'(expected_statuses));
    end
    $display("frames %0d, search strobes %0d, status requests %0d, mask latches checked %0d",
             frame_count, strobes, statuses, masks_checked);
    if (errors != 0) begin
      $fatal(1, "TRACKER UNIT FAIL: %0d mismatches", errors);
    end
    $display("TRACKER UNIT PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "TRACKER UNIT FAIL: watchdog");
  end

endmodule

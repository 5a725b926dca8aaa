// Unit bench of the ridge detector and tracker, with the frame buffer that holds the histories, against the model.
module tracker_tb;
  import ric_pkg::*;

  parameter int LATENCY = ENGINE_LATENCY;   // engine latency of this run, in cycles

  localparam int MAX_FRAMES = 1024;
  localparam int MAX_SEGMENTS = 8;
  localparam int FORWARD_CYCLE = LATENCY;
  localparam int INVERSE_CYCLE = (64 + LATENCY) % HOP_CYCLES;
  localparam int DONE_DELAY = 67;
  localparam int MAX_SAMPLES = (MAX_FRAMES + 8) * HOP_SLOTS;

  // VECTORS
  // The run is a list of segments, each started by a core reset. A segment either runs out or is
  // cut by the next segment's reset at a given hop cycle of the hop after its last frame's update.
  logic [31:0] spectrum [MAX_FRAMES*64];
  logic [63:0] frames [MAX_FRAMES];
  logic [21:0] peaks [MAX_FRAMES];
  logic [37:0] gates [MAX_FRAMES];   // held gates above the open gates
  logic [47:0] masks [MAX_FRAMES];  // frames -1 to the last but one of each segment
  logic [82:0] status [MAX_FRAMES];
  logic [31:0] count [1 + 2*MAX_SEGMENTS];   // segments, then the frames and the cut cycle of each
  int segment_count;

  initial begin
    $readmemh({`VECTORS, "/bins.hex"}, spectrum);
    $readmemh({`VECTORS, "/frames.hex"}, frames);
    $readmemh({`VECTORS, "/peaks.hex"}, peaks);
    $readmemh({`VECTORS, "/gates.hex"}, gates);
    $readmemh({`VECTORS, "/masks.hex"}, masks);
    $readmemh({`VECTORS, "/status.hex"}, status);
    $readmemh({`VECTORS, "/count.hex"}, count);
    segment_count = int'(count[0]);
  end

  // DEVICE
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_rst_n = 1'b1;
  logic [6:0]  hop_cycle;
  logic [1:0]  hop_low;
  logic [3:0]  hops_since_reset;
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
  logic        history_write;
  logic [3:0]  history_address;
  logic [23:0] history_entry;
  logic        history_read;
  logic [3:0]  history_read_address;
  logic [23:0] history_word;
  logic [26:0] sample_word;
  logic        point_valid;
  logic [11:0] point_re;
  logic [11:0] point_im;
  logic        point_start;
  logic        point_inside;
  // verilator lint_off UNUSEDSIGNAL
  logic        point_strobe;
  logic [5:0]  point_index;
  logic        point_first;
  logic        forward_active;
  ric_test_result_t test_result;
  // verilator lint_on UNUSEDSIGNAL

  always #5 clk = ~clk;

  // The spectra use every bit of the 16-bit engine output, so the detector keeps all of them.
  ric_ridge_detect #(
    .ENGINE_WIDTH (16)
  ) u_ridge_detect (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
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

  ric_ridge_tracker #(
    .ENGINE_LATENCY_CYCLES (LATENCY)
  ) u_ridge_tracker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .hop_cycle            (hop_cycle),
    .out_start            (out_start),
    .out_inverse          (out_inverse),
    .new_chirp            (new_chirp),
    .inside_end           (inside_end),
    .pending_config       (pending_config),
    .peak_done            (peak_done),
    .peak_found           (peak_found),
    .peak_bin             (peak_bin),
    .gate_open            (gate_open),
    .gate_centre          (gate_centre),
    .gate_width           (gate_width),
    .held_gate_open       (held_gate_open),
    .held_gate_centre     (held_gate_centre),
    .held_gate_width      (held_gate_width),
    .mask_enable          (mask_enable),
    .mask_centre          (mask_centre),
    .mask_width           (mask_width),
    .track_status         (track_status),
    .status_request       (status_request),
    .history_write        (history_write),
    .history_address      (history_address),
    .history_entry        (history_entry),
    .history_read         (history_read),
    .history_read_address (history_read_address),
    .history_word         (history_word)
  );

  // The frame buffer takes a nonzero sample in every slot, so port A writes in every phase 1.
  ric_frame_buffer u_frame_buffer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .hop_cycle            (hop_cycle),
    .hop_low              (hop_low),
    .hops_since_reset     (hops_since_reset),
    .sample_valid         (sample_word[24]),
    .sample_re            (sample_word[11:0]),
    .sample_im            (sample_word[23:12]),
    .sample_start         (sample_word[25]),
    .sample_inside        (sample_word[26]),
    .point_strobe         (point_strobe),
    .point_index          (point_index),
    .point_valid          (point_valid),
    .point_re             (point_re),
    .point_im             (point_im),
    .point_start          (point_start),
    .point_inside         (point_inside),
    .point_first          (point_first),
    .forward_active       (forward_active),
    .history_write        (history_write),
    .history_address      (history_address),
    .history_entry        (history_entry),
    .history_read         (history_read),
    .history_read_address (history_read_address),
    .history_word         (history_word),
    .test_rst_n           (test_rst_n),
    .test_selected        ('0),
    .test_operation       ('0),
    .test_result          (test_result)
  );

  // STIMULUS AND CHECKS
  // Inputs change and outputs are read at the falling edge, half a cycle away from every gated edge.
  int errors = 0;
  int strobes = 0;
  int statuses = 0;
  int masks_checked = 0;
  int points_checked = 0;
  int history_checked = 0;
  int history_full_checked = 0;
  int expected_strobes = 0;
  int expected_statuses = 0;
  logic [26:0] samples [MAX_SAMPLES];
  logic [11:0] shadow [2][16];   // the shift registers of release 2.0, newest first

  function automatic logic [5:0] reverse(logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  task automatic fail(string what, int frame, logic [95:0] seen, logic [95:0] wanted);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s frame %0d: seen %h, expected %h", what, frame, seen, wanted);
    end
  endtask

  task automatic idle_inputs();
    hop_cycle = '0;
    hop_low = '0;
    hops_since_reset = '0;
    out_start = 1'b0;
    out_inverse = 1'b0;
    out_index = '0;
    out_re = '0;
    out_im = '0;
    new_chirp = 1'b0;
    inside_end = 1'b0;
    pending_config = CONFIG_DEFAULT;
    sample_word = '0;
  endtask

  // SHADOW HISTORIES
  // Sampled at the falling edge before the rising edge that would have shifted them.
  task automatic shadow_update();
    logic [11:0] entry;
    if (u_ridge_tracker.update_step == 4'd9) begin
      for (int i = 0; i < 2; i++) begin
        if (u_ridge_tracker.track_start[i] || u_ridge_tracker.open_kept[i]) begin
          if (u_ridge_tracker.track_start[i]) begin
            entry = {u_ridge_tracker.found_bin[2], 6'd0};
          end else if (u_ridge_tracker.found[i]) begin
            entry = {u_ridge_tracker.found_bin[i], 6'd0};
          end else begin
            entry = u_ridge_tracker.track_position[i];
          end
          for (int d = 15; d > 0; d--) begin
            shadow[i][d] = shadow[i][d-1];
          end
          shadow[i][0] = entry;
        end
      end
    end
  endtask

  // The word that read_position takes at the end of fit step s of track t.
  task automatic shadow_compare(int frame);
    int track;
    int step;
    int points;
    logic [11:0] seen;
    if (u_ridge_tracker.fit_running && !u_ridge_tracker.fit_count[4]) begin
      track = int'(u_ridge_tracker.fit_count[5]);
      step = int'(u_ridge_tracker.fit_count[3:0]);
      points = int'(u_ridge_tracker.track_points[track]);
      if (u_ridge_tracker.track_open[track] && step < points) begin
        seen = (track == 1) ? history_word[23:12] : history_word[11:0];
        history_checked++;
        if (points == 16) begin
          history_full_checked++;
        end
        if (seen != shadow[track][points-1-step]) begin
          fail($sformatf("history track %0d step %0d of %0d", track, step, points), frame, 96'(seen),
               96'(shadow[track][points-1-step]));
        end
      end
    end
  endtask

  initial begin
    int cycle;
    int cycles;
    int hop;
    int phase;
    int frame;
    int point;
    int offset;
    int frame_count;
    int cut;
    logic forward;
    logic [21:0] peak_expect;
    logic [82:0] status_expect;
    logic [37:0] gates_seen;
    logic [26:0] point_seen;
    logic [26:0] point_expect;

    #1;
    offset = 0;
    for (int g = 0; g < segment_count; g++) begin
      for (int f = 0; f < int'(count[1+2*g]); f++) begin
        expected_strobes += int'(peaks[offset+f][21]);
        expected_statuses += int'(status[offset+f][82]);
      end
      offset += int'(count[1+2*g]);
    end

    idle_inputs();
    test_rst_n = 1'b0;
    offset = 0;
    for (int g = 0; g < segment_count; g++) begin
      frame_count = int'(count[1+2*g]);
      cut = int'(count[2+2*g]);
      cycles = (cut >= 0) ? (frame_count + 2) * HOP_CYCLES + cut : (frame_count + 6) * HOP_CYCLES;
      // CORE RESET
      // Released at the falling edge that presents cycle 0, so the next rising edge ends it.
      rst_n = 1'b0;
      idle_inputs();
      for (int i = 0; i < 2; i++) begin
        for (int d = 0; d < 16; d++) begin
          shadow[i][d] = '0;
        end
      end
      for (int n = 0; n < (frame_count + 8) * HOP_SLOTS; n++) begin
        samples[n] = 27'($urandom) | 27'd1;
      end
      repeat (3) @(negedge clk);
      test_rst_n = 1'b1;

      for (cycle = 0; cycle < cycles; cycle++) begin
        if (cycle > 0) begin
          @(negedge clk);
        end
        hop = cycle / HOP_CYCLES;
        phase = cycle % HOP_CYCLES;

        // HISTORIES AND FRAME POINTS
        // Registers already show this cycle while hop_cycle still shows the last, so the point index
        // is taken from the bench's own count.
        if (cycle > 0) begin
          shadow_update();
          shadow_compare(offset + hop - 3);
          if ((phase + 4) % HOP_CYCLES < 64) begin
            frame = hop - 2 + int'(phase + 4 >= HOP_CYCLES);
            point = (phase + 4) % 64;
            point_seen = {point_inside, point_start, point_valid, point_im, point_re};
            point_expect = (frame >= 0) ? samples[32 * frame + point] : '0;
            points_checked++;
            if (point_seen != point_expect) begin
              fail($sformatf("frame buffer point %0d", point), frame, 96'(point_seen), 96'(point_expect));
            end
          end
        end

        hop_cycle = 7'(phase);
        hop_low = 2'(hop);
        hops_since_reset = (hop > 15) ? 4'd15 : 4'(hop);
        sample_word = samples[cycle / 4];
        rst_n = 1'b1;

        // ENGINE OUTPUT
        out_start = 1'b0;
        out_inverse = 1'b0;
        out_index = 6'($urandom);
        out_re = 16'($urandom);
        out_im = 16'($urandom);
        new_chirp = 1'($urandom);
        inside_end = 1'($urandom);
        // The pending set may change in any cycle, and the units take it only at a forward start with new_chirp
        pending_config = ric_config_t'({$urandom, $urandom});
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
          {out_im, out_re} = (frame >= 0 && frame < frame_count) ? spectrum[(offset + frame) * 64 + int'(out_index)] : 32'd0;
          if (point == 0) begin
            new_chirp = (frame >= 0 && frame < frame_count) ? frames[offset+frame][1] : 1'b0;
            inside_end = (frame >= 0 && frame < frame_count) ? frames[offset+frame][0] : 1'b0;
            if (frame >= 0 && frame < frame_count) begin
              pending_config = frames[offset+frame][63:16];
            end
          end
        end

        // GATES AT THE FORWARD START
        gates_seen = {held_gate_open, held_gate_centre, held_gate_width, gate_open, gate_centre, gate_width};
        if (forward && out_start && frame >= 0 && frame < frame_count) begin
          if (gates_seen != gates[offset+frame]) begin
            fail("gates", offset + frame, 96'(gates_seen), 96'(gates[offset+frame]));
          end
        end

        // SEARCH RESULTS
        if (peak_done) begin
          frame = (cycle - FORWARD_CYCLE - DONE_DELAY) / HOP_CYCLES - 2;
          peak_expect = (frame >= 0 && frame < frame_count) ? peaks[offset+frame] : '0;
          strobes++;
          if ((cycle - FORWARD_CYCLE - DONE_DELAY) % HOP_CYCLES != 0 || !peak_expect[21]) begin
            fail("unexpected search strobe", offset + frame, 96'(cycle), 96'(0));
          end else begin
            for (int s = 0; s < 3; s++) begin
              if (peak_found[s] != peak_expect[18+s] || (peak_found[s] && peak_bin[6*s +: 6] != peak_expect[6*s +: 6])) begin
                fail($sformatf("search %0d", s), offset + frame, 96'({peak_found[s], peak_bin[6*s +: 6]}),
                     96'({peak_expect[18+s], peak_expect[6*s +: 6]}));
              end
            end
          end
        end

        // STATUS
        if (status_request) begin
          frame = hop - 3;
          status_expect = (frame >= 0 && frame < frame_count) ? status[offset+frame] : '0;
          statuses++;
          if (!status_expect[82]) begin
            fail("unexpected status", offset + frame, 96'(track_status), 96'(0));
          end else if ({track_status.chirp_count, track_status.track_valid, track_status.slope0, track_status.start0,
                        track_status.slope1, track_status.start1} != status_expect[81:0]) begin
            fail("status", offset + frame, 96'({track_status.chirp_count, track_status.track_valid, track_status.slope0,
                 track_status.start0, track_status.slope1, track_status.start1}), 96'(status_expect[81:0]));
          end
          if (track_status.beat_overflow) begin
            fail("beat_overflow driven", offset + frame, 96'(1), 96'(0));
          end
        end

        // MASK LINES OF THE INVERSE SLOT
        if (phase == MASK_LATCH_CYCLE + 1) begin
          frame = hop - 5;
          if (frame < frame_count - 1) begin
            masks_checked++;
            if ({mask_enable, mask_centre, mask_width} != (frame >= -1 ? masks[offset+frame+1] : 48'd0)) begin
              fail("mask lines", offset + frame, 96'({mask_enable, mask_centre, mask_width}),
                   96'(frame >= -1 ? masks[offset+frame+1] : 48'd0));
            end
          end
        end
      end
      @(negedge clk);
      if (cut >= 0) begin
        $display("core reset at hop %0d, hop cycle %0d, track points %0d and %0d, open %b", frame_count + 2, cut,
                 u_ridge_tracker.track_points[0], u_ridge_tracker.track_points[1], u_ridge_tracker.track_open);
      end
      offset += frame_count;
    end

    if (strobes != expected_strobes) begin
      fail("search strobe count", -1, 96'(strobes), 96'(expected_strobes));
    end
    if (statuses != expected_statuses) begin
      fail("status count", -1, 96'(statuses), 96'(expected_statuses));
    end
    if (history_full_checked == 0) begin
      fail("no full history read", -1, 96'(0), 96'(1));
    end
    $display("engine latency %0d, segments %0d, frames %0d, search strobes %0d, status requests %0d, mask latches checked %0d",
             LATENCY, segment_count, offset, strobes, statuses, masks_checked);
    $display("history words checked %0d (%0d of full tracks), frame buffer points checked %0d",
             history_checked, history_full_checked, points_checked);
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

// Unit check of the time base and of beat capture onto the slot grid.
`timescale 1ns/1ps

module stream_in_tb;

  localparam realtime CORE_HALF = 3.57ns;
  localparam int HOLD = ric_pkg::CONFIG_HOLD_SLOTS;

  logic clk = 1'b0;
  always #(CORE_HALF) clk = ~clk;

  // DEVICE
  logic        rst_n = 1'b0;
  logic [6:0]  hop_cycle;
  logic [4:0]  slot;
  logic [1:0]  slot_phase;
  logic [15:0] hop_count;
  logic [3:0]  hops_since_reset;
  logic        frame_start;
  logic        inverse_slot;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic        sample_valid;
  logic [11:0] sample_re;
  logic [11:0] sample_im;
  logic        sample_last;
  logic        sample_start;
  logic        sample_inside;
  logic [1:0]  sample_phase;
  logic        status_taken = 1'b0;
  logic        beat_overflow;
  logic        config_request;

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

  ric_stream_in u_stream_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .slot_phase     (slot_phase),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .sample_valid   (sample_valid),
    .sample_re      (sample_re),
    .sample_im      (sample_im),
    .sample_last    (sample_last),
    .sample_start   (sample_start),
    .sample_inside  (sample_inside),
    .sample_phase   (sample_phase),
    .status_taken   (status_taken),
    .beat_overflow  (beat_overflow),
    .config_request (config_request)
  );

  // CYCLE COUNT
  // Here rst_n is the synchronized reset itself: it is released just after the edge that begins cycle 0.
  int cycle = -1000;

  always @(posedge clk) begin
    cycle = rst_n ? cycle + 1 : -1;
  end

  // REFERENCE
  // Per slot k: the first beat, its phase and tlast, and the count of beats.
  typedef struct {
    int          beats;
    int          phase;
    logic [31:0] tdata;
    logic        tlast;
  } slot_t;

  slot_t grid [int];
  int errors = 0;
  int last_start = -100000;
  logic chirp_open = 1'b0;
  logic overflow_model = 1'b0;
  int requests = 0;
  int directed_requests = 0;
  int overflows = 0;
  int gap = 0;
  logic directed = 1'b0;
  int directed_first = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 10) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  // CHECK AND STIMULUS
  // After each falling edge the outputs of the current cycle are checked, then the inputs of this
  // cycle are presented, to be sampled at the next rising edge.
  always @(negedge clk) begin
    int n;
    logic valid;
    logic start;
    logic doubled;
    if (cycle >= 0) begin
      // Time base
      if ((hop_cycle != 7'(cycle % 128)) || (slot != 5'(cycle % 128 / 4)) || (slot_phase != 2'(cycle % 4))
          || (hop_count != 16'(cycle / 128)) || (hops_since_reset != 4'((cycle / 128 > 15) ? 15 : cycle / 128))
          || (frame_start != (cycle % 64 == 0)) || (inverse_slot != (cycle % 128 >= 64))) begin
        fail("time base");
      end

      // Sample n enters in slot n from the first beat of slot n - 1
      n = cycle / 4;
      if (cycle % 4 == 0) begin
        valid = grid.exists(n - 1);
        start = valid && !chirp_open;
        if (sample_valid != valid) begin
          fail("sample valid");
        end else if (valid) begin
          if ((sample_re != grid[n - 1].tdata[11:0]) || (sample_im != grid[n - 1].tdata[27:16])) begin
            fail("sample data");
          end
          if ((sample_phase != 2'(grid[n - 1].phase)) || (sample_last != grid[n - 1].tlast)) begin
            fail("sample phase or last");
          end
        end else if ((sample_re != 0) || (sample_im != 0) || sample_last || (sample_phase != 0)) begin
          fail("empty slot not zero");
        end
        if ((sample_start != start) || (sample_inside != (valid || chirp_open))) begin
          fail("chirp flags");
        end

        // Configuration request with a chirp start at least HOLD slots after the last one
        if (config_request != (start && (n - last_start >= HOLD))) begin
          fail("configuration request");
        end
        requests += int'(config_request);
        if (start) begin
          last_start = n;
        end
        if (valid) begin
          chirp_open = !grid[n - 1].tlast;
        end
      end else if (config_request) begin
        fail("request outside phase 0");
      end

      // Sticky overflow, set by a second beat in one slot
      if (beat_overflow != overflow_model) begin
        fail("beat overflow");
      end
    end

    // Inputs of this cycle
    s_axis_tvalid = 1'b0;
    s_axis_tdata = $urandom;
    s_axis_tlast = $urandom_range(0, 1);
    status_taken = ($urandom_range(0, 99) < 3);
    if (directed) begin
      // Single-beat chirps 255 and then 256 slots apart: only the second distance qualifies
      if ((cycle == directed_first) || (cycle == directed_first + 4 * (HOLD - 1) + 1)
          || (cycle == directed_first + 4 * (2 * HOLD - 1) + 2)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tlast = 1'b1;
      end
    end else if (gap > 0) begin
      gap--;
    end else if ($urandom_range(0, 99) < 30) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = ($urandom_range(0, 99) < 4);
      if (s_axis_tlast && ($urandom_range(0, 1) == 1)) begin
        gap = $urandom_range(4, 1400);
      end
    end

    // Reference state after the next rising edge
    if (cycle >= 0) begin
      doubled = 1'b0;
      if (s_axis_tvalid) begin
        if (!grid.exists(cycle / 4)) begin
          grid[cycle / 4] = '{beats: 1, phase: cycle % 4, tdata: s_axis_tdata, tlast: s_axis_tlast};
        end else begin
          grid[cycle / 4].beats++;
          doubled = 1'b1;
        end
      end
      if (doubled) begin
        overflows += int'(!overflow_model);
        overflow_model = 1'b1;
      end else if (status_taken) begin
        overflow_model = 1'b0;
      end
    end
  end

  // RUN
  initial begin
    // Beats while the reset is asserted and in the cycle of its release are ignored
    repeat (6) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    cycle = 0;
    repeat (40000) @(posedge clk);
    @(negedge clk);
    directed = 1'b1;
    directed_first = (cycle / 4 + 600) * 4;
    directed_requests = requests;
    repeat (4 * 1400) @(posedge clk);
    directed_requests = requests - directed_requests;
    $display("%0d configuration requests, %0d overflow events, %0d directed requests", requests, overflows,
             directed_requests);
    if ((errors == 0) && (requests > 3) && (overflows > 3) && (directed_requests == 2)) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

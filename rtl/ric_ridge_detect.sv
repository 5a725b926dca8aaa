// Ridge peak search on the forward spectrum as it leaves the engine.
module ric_ridge_detect
  import ric_pkg::*;
#(
  parameter int ENGINE_WIDTH = ric_pkg::ENGINE_WIDTH_DEFAULT
) (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,          // also disables the search checks
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        out_start,
  input  logic        out_inverse,
  input  logic [5:0]  out_index,
  input  logic [15:0] out_re,
  input  logic [15:0] out_im,
  input  logic        new_chirp,
  input  logic        inside_end,
  // verilator lint_off UNUSEDSIGNAL
  input  ric_config_t pending_config, // only the threshold belongs to this unit
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]  gate_open,
  input  logic [11:0] gate_centre,
  input  logic [4:0]  gate_width,
  input  logic [1:0]  held_gate_open, // closed tracks' predictions, which only fence the free search
  input  logic [11:0] held_gate_centre,
  input  logic [4:0]  held_gate_width,
  output logic        peak_done,
  output logic [2:0]  peak_found,     // track gate 0, track gate 1, free search
  output logic [17:0] peak_bin
);

  localparam int SEARCHES = 3;

  // An engine narrower than 16 bits leaves its output's low bits at zero. The magnitude then has one
  // zero bit fewer, because the minor half is shifted down, and those bits are not registered.
  localparam int ZERO_BITS = (ENGINE_WIDTH < 16) ? 16 - ENGINE_WIDTH : 0;
  localparam int MAGNITUDE_ZERO_BITS = (ZERO_BITS > 1) ? ZERO_BITS - 1 : 0;
  localparam int KEY_WIDTH = 22 - MAGNITUDE_ZERO_BITS;

  // FRAME CONTROL
  // A frame is searched when it lies inside a chirp, and walked through without candidates when it
  // only has tracks to close, so the tracker gets its update strobe in both cases.
  logic        forward_start;
  logic        frame_work;
  logic        point_run;
  logic [5:0]  point_count;
  logic        frame_search;
  logic        frame_new_chirp;
  logic        point_valid;
  logic        point_search;
  logic        point_new_chirp;
  logic        point_last;
  logic [15:0] threshold;
  logic        stage_enable;

  logic        a_valid;
  logic        b_valid;
  logic        c_valid;

  assign forward_start = out_start & ~out_inverse;
  assign frame_work = inside_end | (|gate_open);
  assign point_valid = (forward_start & frame_work) | point_run;
  assign point_search = forward_start ? inside_end : frame_search;
  assign point_new_chirp = forward_start ? new_chirp : frame_new_chirp;
  assign point_last = point_run & (point_count == 6'd63);
  assign stage_enable = point_valid | a_valid | b_valid | c_valid;

  // CLOCK GATE
  logic clk_gated;

  ric_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (forward_start | stage_enable | peak_done | ~rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_gated)
  );

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      point_run <= 1'b0;
      point_count <= '0;
      frame_search <= 1'b0;
      frame_new_chirp <= 1'b0;
      threshold <= CONFIG_DEFAULT.threshold;
    end else begin
      if (forward_start) begin
        frame_search <= inside_end;
        frame_new_chirp <= new_chirp;
      end
      if (forward_start & new_chirp) begin
        threshold <= pending_config.threshold;
      end
      if (forward_start & frame_work) begin
        point_run <= 1'b1;
        point_count <= 6'd1;
      end else if (point_run) begin
        point_run <= ~point_last;
        point_count <= point_count + 6'd1;
      end
    end
  end

  // STAGE A: ABSOLUTE VALUES AND GATES
  // In a frame with a new chirp the open gates keep no peak, because their tracks close there, but they
  // still fence the free search, as the held gates do.
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] abs_re;            // the ZERO_BITS low bits are zero
  logic [15:0] abs_im;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  fence_open;        // open gates 0 and 1, held gates 0 and 1
  logic [23:0] fence_centre;
  logic [19:0] fence_width;
  logic [3:0]  fence_hit;
  logic [1:0]  gate_hit;

  assign abs_re = out_re[15] ? 16'd0 - out_re : out_re;
  assign abs_im = out_im[15] ? 16'd0 - out_im : out_im;
  assign fence_open = {held_gate_open, gate_open};
  assign fence_centre = {held_gate_centre, gate_centre};
  assign fence_width = {held_gate_width, held_gate_width, gate_width, gate_width};

  for (genvar i = 0; i < 4; i++) begin : gate
    logic [5:0] distance;
    logic [5:0] magnitude;

    assign distance = out_index - fence_centre[6*i +: 6];
    assign magnitude = distance[5] ? 6'd0 - distance : distance;
    assign fence_hit[i] = fence_open[i] & (magnitude <= {1'b0, fence_width[5*i +: 5]});
  end

  assign gate_hit = fence_hit[1:0] & {2{~point_new_chirp}};

  logic        a_search;
  logic        a_first;
  logic        a_last;
  logic [5:0]  a_bin;
  logic [15:ZERO_BITS] a_abs_re;
  logic [15:ZERO_BITS] a_abs_im;
  logic [1:0]  a_gate;
  logic        a_fenced;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_search <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_bin <= '0;
      a_abs_re <= '0;
      a_abs_im <= '0;
      a_gate <= '0;
      a_fenced <= 1'b0;
    end else if (stage_enable) begin
      a_valid <= point_valid;
      a_search <= point_valid & point_search;
      a_first <= forward_start;
      a_last <= point_last;
      a_bin <= out_index;
      a_abs_re <= abs_re[15:ZERO_BITS];
      a_abs_im <= abs_im[15:ZERO_BITS];
      a_gate <= gate_hit;
      a_fenced <= |fence_hit;
    end
  end

  // STAGE B: MAGNITUDE
  // Both sums are formed beside the comparison, so the select is the last step.
  logic [15:0] a_word_re;
  logic [15:0] a_word_im;
  logic [15:0] sum_re_major;
  logic [15:0] sum_im_major;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] magnitude;         // the MAGNITUDE_ZERO_BITS low bits are zero
  // verilator lint_on UNUSEDSIGNAL

  assign a_word_re = 16'(a_abs_re) << ZERO_BITS;
  assign a_word_im = 16'(a_abs_im) << ZERO_BITS;
  assign sum_re_major = a_word_re + {1'b0, a_word_im[15:1]};
  assign sum_im_major = a_word_im + {1'b0, a_word_re[15:1]};
  assign magnitude = (a_word_re >= a_word_im) ? sum_re_major : sum_im_major;

  logic        b_search;
  logic        b_first;
  logic        b_last;
  logic [5:0]  b_bin;
  logic [15:MAGNITUDE_ZERO_BITS] b_magnitude;
  logic [1:0]  b_gate;
  logic        b_fenced;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_search <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
      b_bin <= '0;
      b_magnitude <= '0;
      b_gate <= '0;
      b_fenced <= 1'b0;
    end else if (stage_enable) begin
      b_valid <= a_valid;
      b_search <= a_search;
      b_first <= a_first;
      b_last <= a_last;
      b_bin <= a_bin;
      b_magnitude <= magnitude[15:MAGNITUDE_ZERO_BITS];
      b_gate <= a_gate;
      b_fenced <= a_fenced;
    end
  end

  // STAGE C: CANDIDATES
  // The search key puts the magnitude above the inverted offset bin, so one unsigned compare picks
  // the larger magnitude and, on a tie, the lower signed bin. The magnitude's zero bits are left out.
  logic                candidate;
  logic [SEARCHES-1:0] c_candidate;
  logic                c_first;
  logic                c_last;
  logic [KEY_WIDTH-1:0] c_key;

  assign candidate = b_search & ((16'(b_magnitude) << MAGNITUDE_ZERO_BITS) >= threshold);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_candidate <= '0;
      c_first <= 1'b0;
      c_last <= 1'b0;
      c_key <= '0;
    end else if (stage_enable) begin
      c_valid <= b_valid;
      c_candidate <= {candidate & ~b_fenced, candidate & b_gate[1], candidate & b_gate[0]};
      c_first <= b_first;
      c_last <= b_last;
      c_key <= {b_magnitude, b_bin[5], ~b_bin[4:0]};
    end
  end

  // STAGE D: COMPARE AND HOLD
  logic [SEARCHES-1:0] held_found;
  logic [KEY_WIDTH-1:0] held_key [SEARCHES];

  for (genvar s = 0; s < SEARCHES; s++) begin : search
    logic take;

    assign take = c_candidate[s] & (c_first | ~held_found[s] | (c_key > held_key[s]));

    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        held_found[s] <= 1'b0;
        held_key[s] <= '0;
      end else if (c_valid) begin
        if (take) begin
          held_found[s] <= 1'b1;
          held_key[s] <= c_key;
        end else if (c_first) begin
          held_found[s] <= 1'b0;
        end
      end
    end

    assign peak_bin[6*s +: 6] = {held_key[s][5], ~held_key[s][4:0]};
  end

  assign peak_found = held_found;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      peak_done <= 1'b0;
    end else begin
      peak_done <= c_valid & c_last;
    end
  end

  // SEARCH CHECKS
  // The gates hold still from the forward start to the search strobe, so the free peak can be checked
  // against every open and held gate when it is reported.
  function automatic logic fences(logic [5:0] bin, logic open, logic [5:0] centre, logic [4:0] width);
    logic [5:0] distance;
    distance = bin - centre;
    return open && ((distance[5] ? 6'd0 - distance : distance) <= {1'b0, width});
  endfunction

  // The low bits that are not registered must be zero in every point searched.
  engine_low_bits_zero: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    point_valid |-> ((out_re | out_im) & 16'((1 << ZERO_BITS) - 1)) == '0);

  free_and_gate_exclusive: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    c_candidate[2] |-> !c_candidate[1] && !c_candidate[0]);

  free_peak_outside_gates: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    peak_done && peak_found[2] |->
      !fences(peak_bin[17:12], gate_open[0], gate_centre[5:0], gate_width)
      && !fences(peak_bin[17:12], gate_open[1], gate_centre[11:6], gate_width)
      && !fences(peak_bin[17:12], held_gate_open[0], held_gate_centre[5:0], held_gate_width)
      && !fences(peak_bin[17:12], held_gate_open[1], held_gate_centre[11:6], held_gate_width));

endmodule

// Alpha-beta ridge tracker with least-squares line fits, mask lines and chirp status.
module ric_ridge_tracker
  import ric_pkg::*;
#(
  parameter int ENGINE_LATENCY_CYCLES = ENGINE_LATENCY   // sets the history write step
) (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,          // also disables the schedule checks
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [6:0]  hop_cycle,
  input  logic        out_start,
  input  logic        out_inverse,
  input  logic        new_chirp,
  input  logic        inside_end,
  // verilator lint_off UNUSEDSIGNAL
  input  ric_config_t pending_config, // bypass and threshold belong to other units
  // verilator lint_on UNUSEDSIGNAL
  input  logic        peak_done,
  input  logic [2:0]  peak_found,     // track gate 0, track gate 1, free search
  input  logic [17:0] peak_bin,
  output logic [1:0]  gate_open,
  output logic [11:0] gate_centre,
  output logic [4:0]  gate_width,
  output logic [1:0]  held_gate_open, // gates of tracks closed at the last update, for its next frame only
  output logic [11:0] held_gate_centre,
  output logic [4:0]  held_gate_width,
  output logic [3:0]  mask_enable,    // lines 0 and 1 current chirp, 2 and 3 closing
  output logic [23:0] mask_centre,
  output logic [19:0] mask_width,
  output ric_status_t track_status,
  output logic        status_request,

  // HISTORIES IN THE FRAME BUFFER
  output logic        history_write,
  output logic [3:0]  history_address,
  output logic [23:0] history_entry,      // track 1 above track 0
  output logic        history_read,       // the macro reads in the next cycle
  output logic [3:0]  history_read_address,
  input  logic [23:0] history_word        // gathered word, in the step that uses it
);

  localparam int TRACKS = 2;
  localparam int DEPTH = 16;
  localparam logic [6:0] LATCH_CYCLE = 7'(MASK_LATCH_CYCLE);
  localparam logic [6:0] FIT_START_CYCLE = 7'(MASK_LATCH_CYCLE + 3);

  // UPDATE STEPS
  localparam logic [3:0] STEP_RESIDUAL0 = 4'd1;
  localparam logic [3:0] STEP_SHARED_PEAK = 4'd2;
  localparam logic [3:0] STEP_ALPHA0 = 4'd2;
  localparam logic [3:0] STEP_BETA0 = 4'd3;
  localparam logic [3:0] STEP_ALPHA1 = 4'd4;
  localparam logic [3:0] STEP_BETA1 = 4'd5;
  localparam logic [3:0] STEP_TAKE_ALPHA0 = 4'd5;
  localparam logic [3:0] STEP_TAKE_BETA0 = 4'd6;
  localparam logic [3:0] STEP_TAKE_ALPHA1 = 4'd7;
  localparam logic [3:0] STEP_TAKE_BETA1 = 4'd8;
  localparam logic [3:0] STEP_STATE = 4'd9;
  localparam logic [3:0] STEP_PREDICT = 4'd10;
  localparam logic [3:0] STEP_GATES = 4'd11;

  // FIT STEPS (within one track)
  localparam logic [4:0] FIT_SUM_OPERAND = 5'd18;
  localparam logic [4:0] FIT_MOMENT_ISSUE = 5'd19;
  localparam logic [4:0] FIT_MOMENT_TAKE = 5'd22;
  localparam logic [4:0] FIT_SLOPE_OPERAND = 5'd23;
  localparam logic [4:0] FIT_SLOPE_ISSUE = 5'd24;
  localparam logic [4:0] FIT_START_ISSUE = 5'd25;
  localparam logic [4:0] FIT_LAST_ISSUE = 5'd26;
  localparam logic [4:0] FIT_SLOPE_TAKE = 5'd27;
  localparam logic [4:0] FIT_START_TAKE = 5'd28;
  localparam logic [4:0] FIT_LAST_TAKE = 5'd29;
  localparam logic [4:0] FIT_WRITE = 5'd30;

  logic forward_start;
  logic latch_cycle;
  logic fit_begin;
  logic [3:0] update_step;
  logic fit_running;
  logic fit_request;
  logic [5:0] fit_count;

  assign forward_start = out_start & ~out_inverse;
  assign latch_cycle = hop_cycle == LATCH_CYCLE;
  assign fit_begin = fit_request & (hop_cycle == FIT_START_CYCLE);

  // CLOCK GATE
  // Each register below changes only under one of these conditions, so the gated unit holds what an
  // ungated one would. The multiplier is flushed to zero operands before its last step ends.
  logic clk_gated;
  logic clock_enable;

  assign clock_enable = forward_start | peak_done | (update_step != 4'd0) | fit_begin | fit_running
                      | latch_cycle | status_request | ~rst_n;

  ric_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_gated)
  );

  // ACTIVE CONFIGURATION
  logic [7:0] alpha;
  logic [7:0] beta;
  logic [4:0] active_gate_width;
  logic [4:0] active_mask_width;
  logic [2:0] miss_limit;
  logic [1:0] track_enable;
  logic       frame_new_chirp;
  logic       frame_inside_end;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      alpha <= CONFIG_DEFAULT.alpha;
      beta <= CONFIG_DEFAULT.beta;
      active_gate_width <= CONFIG_DEFAULT.gate_width;
      active_mask_width <= CONFIG_DEFAULT.mask_width;
      miss_limit <= CONFIG_DEFAULT.miss_limit;
      track_enable <= CONFIG_DEFAULT.track_enable;
      frame_new_chirp <= 1'b0;
      frame_inside_end <= 1'b0;
    end else if (forward_start) begin
      frame_new_chirp <= new_chirp;
      frame_inside_end <= inside_end;
      if (new_chirp) begin
        alpha <= pending_config.alpha;
        beta <= pending_config.beta;
        active_gate_width <= pending_config.gate_width;
        active_mask_width <= pending_config.mask_width;
        miss_limit <= pending_config.miss_limit;
        track_enable <= pending_config.track_enable;
      end
    end
  end

  // DETECTION RESULTS
  // When both gates report one bin or neighbouring bins, they hold one ridge. The track with the smaller
  // residual magnitude keeps its peak, track 0 on a tie, and the other one's peak is dropped, so it counts
  // a miss.
  logic [2:0]  found;
  logic [5:0]  found_bin [3];
  logic        shared_peak;
  logic [11:0] residual_magnitude [TRACKS];

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      found <= '0;
      for (int s = 0; s < 3; s++) begin
        found_bin[s] <= '0;
      end
    end else if (peak_done) begin
      found <= peak_found;
      for (int s = 0; s < 3; s++) begin
        found_bin[s] <= peak_bin[6*s +: 6];
      end
    end else if ((update_step == STEP_SHARED_PEAK) && shared_peak) begin
      if (residual_magnitude[0] <= residual_magnitude[1]) begin
        found[1] <= 1'b0;
      end else begin
        found[0] <= 1'b0;
      end
    end
  end

  // UPDATE SEQUENCE
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      update_step <= '0;
    end else if (peak_done) begin
      update_step <= STEP_RESIDUAL0;
    end else if (update_step == STEP_GATES) begin
      update_step <= '0;
    end else if (update_step != 4'd0) begin
      update_step <= update_step + 4'd1;
    end
  end

  // TRACK MULTIPLIER
  logic [23:0] operand;
  logic [19:0] multiplier_operand;
  logic [31:0] multiplier_addend;
  logic [31:0] product;
  logic [4:0]  fit_step;
  logic        fit_track;
  logic [4:0]  fit_points;
  logic [19:0] slope_factor;
  logic [19:0] line_factor;

  assign fit_step = fit_count[4:0];
  assign fit_track = fit_count[5];

  always_comb begin
    multiplier_operand = '0;
    multiplier_addend = '0;
    if ((update_step == STEP_ALPHA0) || (update_step == STEP_ALPHA1)) begin
      multiplier_operand = {12'd0, alpha};
      multiplier_addend = 32'd128;
    end else if ((update_step == STEP_BETA0) || (update_step == STEP_BETA1)) begin
      multiplier_operand = {12'd0, beta};
      multiplier_addend = 32'd128;
    end else if (fit_running && (fit_step == FIT_MOMENT_ISSUE)) begin
      multiplier_operand = {15'd0, fit_points + 5'd1};
    end else if (fit_running && (fit_step == FIT_SLOPE_ISSUE)) begin
      multiplier_operand = slope_factor;
      multiplier_addend = 32'd1 << 16;
    end else if (fit_running && ((fit_step == FIT_START_ISSUE) || (fit_step == FIT_LAST_ISSUE))) begin
      multiplier_operand = line_factor;
      multiplier_addend = 32'd1 << 17;
    end
  end

  // The addend is only ever 0, 128, 2^16 or 2^17.
  ric_track_multiplier #(
    .ADDEND_MASK (32'h0003_0080)
  ) u_multiplier (
    .clk          (clk_gated),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .multiplicand (operand),
    .multiplier   (multiplier_operand),
    .addend       (multiplier_addend),
    .product      (product)
  );

  ric_reciprocal_rom u_reciprocal_rom (
    .points       (fit_points),
    .slope_factor (slope_factor),
    .line_factor  (line_factor)
  );

  // TRACK STATE
  // Positions are Q6.6 bins that wrap modulo 64, velocities Q6.6 bins a frame that saturate.
  logic [TRACKS-1:0]   track_open;
  logic [11:0]         track_position [TRACKS];
  logic [11:0]         track_velocity [TRACKS];
  logic [2:0]          track_misses [TRACKS];
  logic [4:0]          track_points [TRACKS];
  logic [11:0]         position_correction [TRACKS];
  logic [11:0]         velocity_correction [TRACKS];

  logic [11:0] residual [TRACKS];
  logic [11:0] measured [TRACKS];
  logic [11:0] hit_position [TRACKS];
  logic [12:0] velocity_sum [TRACKS];
  logic [11:0] hit_velocity [TRACKS];
  logic [2:0]  misses_next [TRACKS];
  logic [TRACKS-1:0] track_hit;
  logic [TRACKS-1:0] miss_close;
  logic [TRACKS-1:0] open_kept;
  logic [TRACKS-1:0] track_start;
  logic [11:0] free_position;
  logic        chirp_close;

  for (genvar i = 0; i < TRACKS; i++) begin : track_math
    assign measured[i] = {found_bin[i], 6'd0};
    assign residual[i] = measured[i] - track_position[i];
    assign hit_position[i] = track_position[i] + position_correction[i];
    assign velocity_sum[i] = {track_velocity[i][11], track_velocity[i]} + {velocity_correction[i][11], velocity_correction[i]};
    assign misses_next[i] = track_misses[i] + 3'd1;
    assign track_hit[i] = found[i];
    assign miss_close[i] = ~found[i] & (misses_next[i] >= miss_limit);

    always_comb begin
      hit_velocity[i] = velocity_sum[i][11:0];
      if (velocity_sum[i][12] != velocity_sum[i][11]) begin
        hit_velocity[i] = velocity_sum[i][12] ? 12'h800 : 12'h7ff;
      end
    end
  end

  // SHARED PEAK
  logic [5:0] peak_distance;

  assign peak_distance = found_bin[0] - found_bin[1];

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      shared_peak <= 1'b0;
      for (int i = 0; i < TRACKS; i++) begin
        residual_magnitude[i] <= '0;
      end
    end else if (update_step == STEP_RESIDUAL0) begin
      shared_peak <= (&track_open) & (&found[1:0]) & ((peak_distance == 6'd0) | (peak_distance == 6'd1) | (peak_distance == 6'd63));
      for (int i = 0; i < TRACKS; i++) begin
        residual_magnitude[i] <= residual[i][11] ? 12'd0 - residual[i] : residual[i];
      end
    end
  end

  // A chirp closes at a new chirp or when the frame ends outside it. A new track takes the lowest free
  // enabled slot, one a frame, from the free search.
  assign chirp_close = (|track_open) & (frame_new_chirp | ~frame_inside_end);
  assign open_kept = chirp_close ? '0 : track_open & ~miss_close;
  assign free_position = {found_bin[2], 6'd0};
  assign track_start[0] = frame_inside_end & found[2] & ~open_kept[0] & track_enable[0];
  assign track_start[1] = frame_inside_end & found[2] & ~track_start[0] & ~open_kept[1] & track_enable[1];

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      track_open <= '0;
      for (int i = 0; i < TRACKS; i++) begin
        track_position[i] <= '0;
        track_velocity[i] <= '0;
        track_misses[i] <= '0;
        track_points[i] <= '0;
        position_correction[i] <= '0;
        velocity_correction[i] <= '0;
      end
    end else begin

      // KALMAN CORRECTIONS
      if (update_step == STEP_TAKE_ALPHA0) begin
        position_correction[0] <= product[19:8];
      end
      if (update_step == STEP_TAKE_BETA0) begin
        velocity_correction[0] <= product[19:8];
      end
      if (update_step == STEP_TAKE_ALPHA1) begin
        position_correction[1] <= product[19:8];
      end
      if (update_step == STEP_TAKE_BETA1) begin
        velocity_correction[1] <= product[19:8];
      end

      // STATE UPDATE
      // A missed track coasts: its prediction becomes the position and enters the history.
      if (update_step == STEP_STATE) begin
        track_open <= open_kept | track_start;
        for (int i = 0; i < TRACKS; i++) begin
          if (track_start[i]) begin
            track_position[i] <= free_position;
            track_velocity[i] <= '0;
            track_misses[i] <= '0;
            track_points[i] <= 5'd1;
          end else if (open_kept[i]) begin
            if (track_hit[i]) begin
              track_position[i] <= hit_position[i];
              track_velocity[i] <= hit_velocity[i];
              track_misses[i] <= '0;
            end else begin
              track_misses[i] <= misses_next[i];
            end
            if (track_points[i] != 5'(DEPTH)) begin
              track_points[i] <= track_points[i] + 5'd1;
            end
          end
        end
      end

      // PREDICTION
      if (update_step == STEP_PREDICT) begin
        for (int i = 0; i < TRACKS; i++) begin
          if (track_open[i]) begin
            track_position[i] <= track_position[i] + track_velocity[i];
          end
        end
      end

    end
  end

  // GATES
  // A track closed by the chirp leaves its prediction without a measurement, round(x + v), as a held
  // gate with the width of its last gate. It fences the next frame's free search and is dropped at that
  // frame's update, or at its forward start if the frame gets no update.
  logic [11:0] rounded_position [TRACKS];
  logic [11:0] held_position [TRACKS];
  logic        skipped_frame;

  assign skipped_frame = forward_start & ~inside_end & ~(|gate_open);

  for (genvar i = 0; i < TRACKS; i++) begin : gate_round
    assign rounded_position[i] = track_position[i] + 12'd32;
    assign held_position[i] = track_position[i] + track_velocity[i] + 12'd32;
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      gate_open <= '0;
      gate_centre <= '0;
      gate_width <= CONFIG_DEFAULT.gate_width;
    end else if (update_step == STEP_GATES) begin
      gate_open <= track_open;
      gate_centre[5:0] <= track_open[0] ? rounded_position[0][11:6] : 6'd0;
      gate_centre[11:6] <= track_open[1] ? rounded_position[1][11:6] : 6'd0;
      gate_width <= active_gate_width;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      held_gate_open <= '0;
      held_gate_centre <= '0;
      held_gate_width <= '0;
    end else if (update_step == STEP_STATE) begin
      held_gate_open <= chirp_close ? track_open : 2'b00;
      held_gate_centre[5:0] <= (chirp_close & track_open[0]) ? held_position[0][11:6] : 6'd0;
      held_gate_centre[11:6] <= (chirp_close & track_open[1]) ? held_position[1][11:6] : 6'd0;
      held_gate_width <= chirp_close ? gate_width : 5'd0;
    end else if (skipped_frame) begin
      held_gate_open <= '0;
      held_gate_centre <= '0;
      held_gate_width <= '0;
    end
  end

  // FIT PASS
  // It starts after the mask latch, so the latch always takes a complete set of fits, and it ends
  // before the next update needs the multiplier. The three cycles after the latch let the first
  // history word reach the gather for step 0.
  logic        chirp_closed;
  logic        read_valid;
  logic        read_first;
  logic [11:0] read_position;
  logic [11:0] previous_position;
  logic [11:0] base_position;
  logic [11:0] step_difference;
  logic [15:0] unwrapped;
  logic        unwrapped_valid;
  logic [18:0] sum_y;
  logic        sum_y_valid;
  logic [21:0] sum_q;
  logic [22:0] moment;
  logic [23:0] slope_numerator;
  logic [23:0] start_numerator;
  logic [23:0] last_numerator;
  logic [23:0] sum_q_extended;
  logic [23:0] moment_extended;
  logic [14:0] result_slope;
  logic [13:0] result_start;
  logic [13:0] result_last;
  logic [13:0] fit_offset;

  assign fit_points = track_points[fit_track];

  assign step_difference = read_position - previous_position;
  assign sum_q_extended = {{2{sum_q[21]}}, sum_q};
  assign moment_extended = {moment[22], moment};
  assign slope_numerator = moment_extended - (sum_q_extended << 1);
  assign start_numerator = (sum_q_extended << 2) + (sum_q_extended << 1) - (moment_extended << 1);
  assign last_numerator = (moment_extended << 2) - (sum_q_extended << 2) - (sum_q_extended << 1);
  assign fit_offset = product[31:18] + {base_position, 2'b00};

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      fit_request <= 1'b0;
      fit_running <= 1'b0;
      fit_count <= '0;
    end else begin
      if (update_step == STEP_GATES) begin
        fit_request <= 1'b1;
      end else if (fit_begin) begin
        fit_request <= 1'b0;
      end
      if (fit_begin) begin
        fit_running <= 1'b1;
        fit_count <= '0;
      end else if (fit_running) begin
        fit_running <= fit_count != 6'd63;
        fit_count <= fit_count + 6'd1;
      end
    end
  end

  // Each track is read oldest first. Positions are unwrapped by their modulo-64 steps from the oldest,
  // whose position is added back to the start and last values.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_position <= '0;
      previous_position <= '0;
      base_position <= '0;
      unwrapped <= '0;
      unwrapped_valid <= 1'b0;
      sum_y <= '0;
      sum_y_valid <= 1'b0;
      sum_q <= '0;
      moment <= '0;
      result_slope <= '0;
      result_start <= '0;
      result_last <= '0;
    end else if (fit_running) begin
      read_valid <= ~fit_step[4] & ({1'b0, fit_step[3:0]} < fit_points);
      read_first <= fit_step == 5'd0;
      read_position <= fit_track ? history_word[23:12] : history_word[11:0];

      if (read_valid) begin
        previous_position <= read_position;
      end
      if (read_valid & read_first) begin
        base_position <= read_position;
      end
      unwrapped_valid <= read_valid & ~read_first;
      sum_y_valid <= unwrapped_valid;

      if (fit_step == 5'd0) begin
        unwrapped <= '0;
        sum_y <= '0;
        sum_q <= '0;
      end else begin
        if (read_valid & ~read_first) begin
          unwrapped <= unwrapped + {{4{step_difference[11]}}, step_difference};
        end
        if (unwrapped_valid) begin
          sum_y <= sum_y + {{3{unwrapped[15]}}, unwrapped};
        end
        if (sum_y_valid) begin
          sum_q <= sum_q + {{3{sum_y[18]}}, sum_y};
        end
      end

      if (fit_step == FIT_MOMENT_TAKE) begin
        moment <= product[22:0];
      end
      if (fit_step == FIT_SLOPE_TAKE) begin
        result_slope <= product[31:17];
      end
      if (fit_step == FIT_START_TAKE) begin
        result_start <= fit_offset;
      end
      if (fit_step == FIT_LAST_TAKE) begin
        result_last <= fit_offset;
      end
    end
  end

  // HISTORIES
  // Both tracks share one word for each update after which a track is open. A track stays open over
  // consecutive updates, so its n entries are the n words below the pointer, oldest first.
  localparam int SEARCH_DELAY = 67;   // forward start to the detector's search strobe
  localparam int DONE_CYCLE = (ENGINE_LATENCY_CYCLES + SEARCH_DELAY) % HOP_CYCLES;
  localparam int STATE_CYCLE = (DONE_CYCLE + int'(STEP_STATE)) % HOP_CYCLES;
  localparam bit WRITE_IN_STATE = (STATE_CYCLE % 4) != 1;
  localparam int WRITE_CYCLE = (STATE_CYCLE + (WRITE_IN_STATE ? 0 : 1)) % HOP_CYCLES;

  logic [3:0]  history_pointer;
  logic [11:0] shift_input [TRACKS];
  logic [11:0] entry [TRACKS];
  logic [6:0]  history_cycle;
  logic        history_track;
  logic [3:0]  history_step;
  logic [4:0]  history_points;
  logic        history_window;

  for (genvar i = 0; i < TRACKS; i++) begin : history_input
    assign shift_input[i] = track_start[i] ? free_position : track_hit[i] ? measured[i] : track_position[i];
  end

  // The frame buffer writes samples in slot phase 1, so a state step in that phase writes one cycle
  // later from registers that give the same entry: a hit has no misses and two or more points, a new
  // track one point, and a coasting track keeps its position until the end of that step.
  if (WRITE_IN_STATE) begin : write_in_state
    assign history_write = (update_step == STEP_STATE) & (|(track_start | open_kept));
    for (genvar i = 0; i < TRACKS; i++) begin : track_entry
      assign entry[i] = shift_input[i];
    end
  end else begin : write_in_predict
    assign history_write = (update_step == STEP_PREDICT) & (|track_open);
    for (genvar i = 0; i < TRACKS; i++) begin : track_entry
      assign entry[i] = ((track_misses[i] == 3'd0) && (track_points[i] != 5'd1)) ? measured[i] : track_position[i];

      entry_is_shift_input: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
        history_write && track_open[i] |-> entry[i] == $past(shift_input[i]));
    end
  end

  if ((WRITE_CYCLE % 4) == 1) begin : history_write_phase
    $fatal(1, "ric_ridge_tracker: the history write falls in slot phase 1 at hop cycle %0d", WRITE_CYCLE);
  end
  if ((ENGINE_LATENCY_CYCLES < 57) || (ENGINE_LATENCY_CYCLES > 106)) begin : latency_range
    $fatal(1, "ric_ridge_tracker: engine latency %0d is outside 57 to 106 cycles", ENGINE_LATENCY_CYCLES);
  end

  assign history_entry = {entry[1], entry[0]};
  assign history_address = history_pointer;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      history_pointer <= '0;
    end else if (history_write) begin
      history_pointer <= history_pointer + 4'd1;
    end
  end

  // Step s of track t reads the macro at hop cycle LATCH_CYCLE + 1 + 32 t + s, when frame reads
  // leave port B free. At an engine latency of 106 the gate step comes before the fit request.
  assign history_cycle = hop_cycle - LATCH_CYCLE;
  assign history_track = history_cycle[5];
  assign history_step = history_cycle[3:0];
  assign history_points = track_points[history_track];
  assign history_window = ~history_cycle[6] & ~history_cycle[4] & (fit_request | fit_running | (update_step == STEP_GATES));
  assign history_read = history_window & track_open[history_track] & ({1'b0, history_step} < history_points);
  assign history_read_address = history_pointer - history_points[3:0] + history_step;

  // MULTIPLIER OPERAND
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else begin
      if (update_step == STEP_RESIDUAL0) begin
        operand <= {{12{residual[0][11]}}, residual[0]};
      end
      if (update_step == STEP_BETA0) begin
        operand <= {{12{residual[1][11]}}, residual[1]};
      end
      if (fit_running && (fit_step == FIT_SUM_OPERAND)) begin
        operand <= {{5{sum_y[18]}}, sum_y};
      end
      if (fit_running && (fit_step == FIT_SLOPE_OPERAND)) begin
        operand <= slope_numerator;
      end
      if (fit_running && (fit_step == FIT_SLOPE_ISSUE)) begin
        operand <= start_numerator;
      end
      if (fit_running && (fit_step == FIT_START_ISSUE)) begin
        operand <= last_numerator;
      end
    end
  end

  // FIT REGISTERS
  // The width is taken at the update, because the next frame's new chirp can change the active set
  // while the fit pass still runs. Centres are rounded half up from Q6.8 for the frame before the
  // last frame of the fit (the frame being masked), for its last frame and for the one after (the
  // closing lines).
  logic [TRACKS-1:0] fit_enable;
  logic [4:0]        fit_width [TRACKS];
  logic [4:0]        update_mask_width;
  logic [5:0]        fit_centre_previous [TRACKS];
  logic [5:0]        fit_centre_last [TRACKS];
  logic [5:0]        fit_centre_next [TRACKS];
  logic [14:0]       fit_slope [TRACKS];         // Q7.8, sign-extended at the status
  logic [13:0]       fit_start_value [TRACKS];   // Q6.8, sign-extended at the status
  logic [5:0]        centre_previous;
  logic [5:0]        centre_last;
  logic [5:0]        centre_next;

  assign centre_previous = 6'((result_last - result_slope[13:0] + 14'd128) >> 8);
  assign centre_last = 6'((result_last + 14'd128) >> 8);
  assign centre_next = 6'((result_last + result_slope[13:0] + 14'd128) >> 8);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      update_mask_width <= '0;
    end else if (update_step == STEP_STATE) begin
      update_mask_width <= active_mask_width;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      fit_enable <= '0;
      for (int i = 0; i < TRACKS; i++) begin
        fit_width[i] <= '0;
        fit_centre_previous[i] <= '0;
        fit_centre_last[i] <= '0;
        fit_centre_next[i] <= '0;
        fit_slope[i] <= '0;
        fit_start_value[i] <= '0;
      end
    end else if (fit_running && (fit_step == FIT_WRITE)) begin
      for (int i = 0; i < TRACKS; i++) begin
        if (fit_track == 1'(i)) begin
          fit_enable[i] <= track_open[i];
          fit_width[i] <= track_open[i] ? update_mask_width : 5'd0;
          fit_centre_previous[i] <= track_open[i] ? centre_previous : 6'd0;
          fit_centre_last[i] <= track_open[i] ? centre_last : 6'd0;
          fit_centre_next[i] <= track_open[i] ? centre_next : 6'd0;
          fit_slope[i] <= track_open[i] ? result_slope : 15'd0;
          fit_start_value[i] <= track_open[i] ? result_start : 14'd0;
        end
      end
    end
  end

  // CLOSING LINES
  // The fits through the last frame of a closed chirp are kept for two more mask latches: the first
  // masks that frame, the second the frame that closed the chirp.
  logic [TRACKS-1:0] closing_enable;
  logic [4:0]        closing_width [TRACKS];
  logic [5:0]        closing_last [TRACKS];
  logic [5:0]        closing_next [TRACKS];
  logic [1:0]        closing_phase;   // 1: last frame next, 2: closing frame next, 0: retired

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      chirp_closed <= 1'b0;
      closing_enable <= '0;
      closing_phase <= '0;
      for (int i = 0; i < TRACKS; i++) begin
        closing_width[i] <= '0;
        closing_last[i] <= '0;
        closing_next[i] <= '0;
      end
    end else begin
      if ((update_step == STEP_STATE) && chirp_close) begin
        chirp_closed <= 1'b1;
      end else if (fit_begin) begin
        chirp_closed <= 1'b0;
      end
      if (fit_begin && chirp_closed) begin
        closing_enable <= fit_enable;
        closing_phase <= 2'd1;
        for (int i = 0; i < TRACKS; i++) begin
          closing_width[i] <= fit_width[i];
          closing_last[i] <= fit_centre_last[i];
          closing_next[i] <= fit_centre_next[i];
        end
      end else if (latch_cycle) begin
        closing_phase <= (closing_phase == 2'd1) ? 2'd2 : 2'd0;
      end
    end
  end

  // MASK LINES
  logic closing_live;

  assign closing_live = closing_phase != 2'd0;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      mask_enable <= '0;
      mask_centre <= '0;
      mask_width <= '0;
    end else if (latch_cycle) begin
      mask_enable <= {closing_enable & {TRACKS{closing_live}}, fit_enable};
      mask_centre[11:0] <= {fit_centre_previous[1], fit_centre_previous[0]};
      mask_width[9:0] <= {fit_width[1], fit_width[0]};
      if (closing_phase == 2'd1) begin
        mask_centre[23:12] <= {closing_last[1], closing_last[0]};
        mask_width[19:10] <= {closing_width[1], closing_width[0]};
      end else if (closing_phase == 2'd2) begin
        mask_centre[23:12] <= {closing_next[1], closing_next[0]};
        mask_width[19:10] <= {closing_width[1], closing_width[0]};
      end else begin
        mask_centre[23:12] <= '0;
        mask_width[19:10] <= '0;
      end
    end
  end

  // STATUS
  // Slope and start are kept without their sign copies.
  logic [15:0] chirp_count;
  logic [15:0] status_count;
  logic [1:0]  status_valid;
  logic [14:0] status_slope [TRACKS];
  logic [13:0] status_start [TRACKS];

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      chirp_count <= '0;
      status_count <= '0;
      status_valid <= '0;
      status_request <= 1'b0;
      for (int i = 0; i < TRACKS; i++) begin
        status_slope[i] <= '0;
        status_start[i] <= '0;
      end
    end else begin
      status_request <= (update_step == STEP_STATE) & chirp_close;
      if ((update_step == STEP_STATE) && chirp_close) begin
        chirp_count <= chirp_count + 16'd1;
        status_count <= chirp_count + 16'd1;
        status_valid <= fit_enable;
        for (int i = 0; i < TRACKS; i++) begin
          status_slope[i] <= fit_slope[i];
          status_start[i] <= fit_start_value[i];
        end
      end
    end
  end

  assign track_status.beat_overflow = 1'b0;
  assign track_status.chirp_count = status_count;
  assign track_status.track_valid = status_valid;
  assign track_status.slope0 = {status_slope[0][14], status_slope[0]};
  assign track_status.start0 = {{2{status_start[0][13]}}, status_start[0]};
  assign track_status.slope1 = {status_slope[1][14], status_slope[1]};
  assign track_status.start1 = {{2{status_start[1][13]}}, status_start[1]};

  // SCHEDULE CHECKS
  // The mask lines hold from one latch to the next, so an inverse slot never sees two lines.
  mask_lines_held: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    hop_cycle != LATCH_CYCLE |=> $stable({mask_enable, mask_centre, mask_width}));

  // The latch never meets a fit pass that is writing the fit registers.
  fits_still_at_latch: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    hop_cycle == LATCH_CYCLE |-> !fit_running);

  // The update and the fit pass share the multiplier, and each update's fits are made before the next.
  multiplier_not_shared: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !(fit_running && (update_step != 4'd0)));
  fit_before_update: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    peak_done |-> !fit_request && !fit_running);

  // The history write is placed for the search strobe's hop cycle at this engine latency.
  search_at_design_cycle: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    peak_done |-> hop_cycle == 7'(DONE_CYCLE));

  // HISTORY CHECKS
  // Each update after which a track is open writes one entry, in the chosen step. A fit step reads
  // the macro four cycles before it exactly when the track is open and the step is below its count.
  history_write_step: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    history_write |-> update_step == (WRITE_IN_STATE ? STEP_STATE : STEP_PREDICT));
  history_write_each_update: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    update_step == STEP_GATES |-> history_pointer == $past(history_pointer, 3) + 4'(|track_open));
  history_read_for_step: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    fit_running && !fit_step[4] |-> $past(history_read, 4) == (track_open[fit_track] && ({1'b0, fit_step[3:0]} < fit_points)));
  history_read_in_fit: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    $past(history_read, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1) |-> fit_running && !fit_step[4]);

  // TRACKING CHECKS
  // No ridge feeds two tracks, and a frame without an update leaves no held gate behind.
  one_track_a_peak: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    (update_step == STEP_STATE) && (&track_open) && !chirp_close |->
      !((&track_hit) && ((peak_distance == 6'd0) || (peak_distance == 6'd1) || (peak_distance == 6'd63))));
  held_gates_dropped: assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    skipped_frame |=> held_gate_open == 2'b00);

endmodule

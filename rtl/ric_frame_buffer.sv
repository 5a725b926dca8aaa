// Ring of the last 256 input samples, written once a slot and read 64 points a hop for the window.
module ric_frame_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  hop_cycle,
  input  logic [2:0]  hop_low,            // hop_count[2:0]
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

  // ENGINE ACTIVITY
  output logic        forward_active      // through hop h: frame h - 2 holds a valid sample
);

  // Point j of frame h - 2 is read in hop cycle j - READ_LEAD of hop h, so that after the gather
  // (3 cycles) and the window (4 cycles) it reaches the engine in hop cycle j.
  localparam int READ_LEAD = 7;
  localparam int GATHER_DELAY = 3;

  logic [7:0]  slot_index;
  logic [7:0]  write_address_q;
  logic        write_q;
  logic [7:0]  read_cycle;
  logic        read_next;
  logic [2:0]  read_hop_low;
  logic [4:0]  read_hop_age;
  logic [7:0]  read_address_q;
  logic        read_strobe_q;
  logic        read_enable_q;
  logic [6:0]  gather_cycle;
  logic [7:0]  gather_wide;
  logic [31:0] write_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] read_word;  // bits 31:27 are written as zero and never read
  // verilator lint_on UNUSEDSIGNAL

  assign slot_index = {hop_low, hop_cycle[6:2]};

  // WRITE SCHEDULE
  // Each slot is written in its phase 0, empty slots included, so no word outlives a lap. The write
  // strobe is set during reset because cycle 0 is phase 0 of slot 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b1;
      write_address_q <= '0;
    end else begin
      write_q <= (hop_cycle[1:0] == 2'd3);
      write_address_q <= slot_index + 8'd1;
    end
  end

  assign write_word = {5'd0, sample_inside, sample_start, sample_valid, sample_im, sample_re};

  // READ SCHEDULE
  // The read of the next cycle is set up one cycle ahead. Frames before frame 0 hold samples from
  // before the reset and are not read, which turns their points into zeros with cleared flags.
  assign read_cycle = {1'b0, hop_cycle} + 8'(READ_LEAD + 1);
  assign read_next = (read_cycle[6] == 1'b0);
  assign read_hop_low = hop_low + {2'd0, read_cycle[7]} - 3'd2;
  assign read_hop_age = {1'b0, hops_since_reset} + {4'd0, read_cycle[7]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_address_q <= '0;
    end else begin
      read_strobe_q <= read_next;
      read_enable_q <= read_next && (read_hop_age >= 5'd2);
      read_address_q <= {read_hop_low, 5'd0} + {2'd0, read_cycle[5:0]};
    end
  end

  // RING
  ric_sram_2p u_frame_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_q),
    .write_address (write_address_q),
    .write_data    (write_word),
    .read_strobe   (read_strobe_q),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_word)
  );

  // HOP ACTIVITY
  // Each hop notes whether a valid sample was written in it. Frame h - 2 is written in hops h - 2 and
  // h - 1, and only a frame with a valid point gives the engine a nonzero input.
  logic       hop_valid_q;
  logic [1:0] hop_valid_history_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_valid_q <= 1'b0;
      hop_valid_history_q <= '0;
    end else if (hop_cycle == 7'(ric_pkg::HOP_CYCLES - 1)) begin
      hop_valid_q <= 1'b0;
      hop_valid_history_q <= {hop_valid_history_q[0], hop_valid_q};
    end else if (write_q && sample_valid) begin
      hop_valid_q <= 1'b1;
    end
  end

  assign forward_active = |hop_valid_history_q;

  // POINT OUT
  assign gather_cycle = gather_wide[6:0];
  assign gather_wide = {1'b0, hop_cycle} + 8'(READ_LEAD - GATHER_DELAY);
  assign point_strobe = (gather_cycle[6] == 1'b0);
  assign point_index = gather_cycle[5:0];
  assign point_re = read_word[11:0];
  assign point_im = read_word[23:12];
  assign point_valid = read_word[24];
  assign point_start = read_word[25];
  assign point_inside = read_word[26];

  // Frame 0 is gathered in hop 2, the first points of it late in hop 1.
  assign point_first = (({1'b0, hops_since_reset} + {4'd0, gather_wide[7]}) == 5'd2);

endmodule

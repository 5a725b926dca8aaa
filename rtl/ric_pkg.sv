// Constants, configuration and status records of Sunbird-RIC.
package ric_pkg;

  // SIZES
  // The reference model reads these from this file, so some are unused by the RTL itself.
  // verilator lint_off UNUSEDPARAM
  localparam int ENGINE_WIDTH_DEFAULT = 14;  // nearest the planned cell count of 14, 16 and 18
  localparam int FRAME_POINTS = 64;
  localparam int HOP_SLOTS = 32;
  localparam int HOP_CYCLES = 128;
  localparam int DELAY_SLOTS = 256;
  localparam int LATENCY_CYCLES = 1024;
  // verilator lint_on UNUSEDPARAM

  // SCHEDULE
  localparam int ENGINE_LATENCY = 75;     // input point j to output point j, in cycles
  localparam int MASK_LATCH_CYCLE = 56;   // hop cycle at which the inverse pass latches its mask lines
  localparam int CONFIG_HOLD_SLOTS = 256; // a chirp start sooner than this after the last one loads nothing

  // CONFIGURATION
  typedef struct packed {
    logic        bypass;
    logic [15:0] threshold;      // detection magnitude, unsigned
    logic [4:0]  gate_width;     // bins either side of the prediction
    logic [4:0]  mask_width;     // bins either side of the fitted line
    logic [2:0]  miss_limit;     // consecutive misses before a track closes
    logic [1:0]  track_enable;   // one bit a track slot
    logic [7:0]  alpha;          // Q0.8
    logic [7:0]  beta;           // Q0.8
  } ric_config_t;

  localparam ric_config_t CONFIG_DEFAULT = '{
    bypass:       1'b0,
    threshold:    16'd2048,
    gate_width:   5'd3,
    mask_width:   5'd2,
    miss_limit:   3'd2,
    track_enable: 2'b11,
    alpha:        8'd128,
    beta:         8'd64
  };

  // STATUS
  typedef struct packed {
    logic        beat_overflow;  // sticky since the last transfer
    logic [15:0] chirp_count;    // chirps closed since the core reset
    logic [1:0]  track_valid;
    logic [15:0] slope0;         // bins a frame, signed Q7.8
    logic [15:0] start0;         // bins, signed Q7.8
    logic [15:0] slope1;
    logic [15:0] start1;
  } ric_status_t;

  // MEMORY TEST
  localparam int MEMORY_COUNT = 5;        // frame, spectrum 0 and 1, overlap, delay

  typedef struct packed {
    logic       start;           // one-cycle pulse
    logic       abort;           // one-cycle pulse, ends the sequence at once
    logic       inject;          // invert one expected bit at one address
    logic [7:0] inject_address;
    logic [4:0] inject_bit;
  } ric_test_command_t;

  // One operation of the March sequence, sent to every macro's test slice
  typedef struct packed {
    logic       select;          // BIST_EN of a selected macro
    logic       write;           // port A write, or the single port's
    logic       read;            // port B read, or the single port's
    logic       capture;         // DOUT is captured at the next edge
    logic       compare;         // the capture register holds a read to compare
    logic       start;           // one-cycle pulse, clears the failure records
    logic [7:0] address;
    logic [1:0] data_code;
    logic [1:0] mask_code;
    logic [1:0] expect_code;     // of the read being compared
    logic [7:0] compare_address;
    logic       inject_now;      // invert inject_bit in this compare
    logic [4:0] inject_bit;
  } ric_test_operation_t;

  // Failure record of one macro
  typedef struct packed {
    logic       failed;          // sticky since the start
    logic [7:0] fail_address;    // first failing read
    logic [4:0] fail_bit;        // lowest failing bit of that read
  } ric_test_result_t;

  // Pattern codes
  localparam logic [1:0] TEST_ZEROS = 2'd0;
  localparam logic [1:0] TEST_ONES = 2'd1;
  localparam logic [1:0] TEST_EVEN = 2'd2;
  localparam logic [1:0] TEST_ODD = 2'd3;

  function automatic logic [31:0] test_pattern(input logic [1:0] code);
    case (code)
      TEST_ZEROS: test_pattern = 32'h0000_0000;
      TEST_ONES:  test_pattern = 32'hFFFF_FFFF;
      TEST_EVEN:  test_pattern = 32'h5555_5555;
      default:    test_pattern = 32'hAAAA_AAAA;
    endcase
  endfunction

endpackage

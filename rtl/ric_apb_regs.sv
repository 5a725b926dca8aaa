// APB3 register file of the configuration and the chirp status, in the pclk domain.
module ric_apb_regs (
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 scan_en,
  input  logic                 test_mode,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]          apb_pwdata,  // bits 23:21 are in no writable field
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // HANDSHAKE
  output ric_pkg::ric_config_t config_set,
  output logic                 config_commit,
  input  ric_pkg::ric_status_t status_value,
  input  logic                 status_is_new,
  input  logic                 status_saturated,
  input  logic                 status_load,

  // MEMORY TEST
  output logic                 test_request,
  output logic [4:0]           test_select,
  output logic                 test_inject,
  output logic [7:0]           test_inject_address,
  output logic [4:0]           test_inject_bit,
  input  logic                 test_done,           // clk_core domain
  input  logic                 test_aborted,        // held while test_done is high
  input  logic [4:0]           test_pass,
  input  logic [4:0]           test_fail,
  input  logic [2:0]           test_macro,
  input  logic [7:0]           test_address,
  input  logic [4:0]           test_bit
);

  // ADDRESS MAP
  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL      = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDRESS_WIDTHS    = 12'h00C;
  localparam logic [11:0] ADDRESS_GAINS     = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h020;
  localparam logic [11:0] ADDRESS_TRACK0    = 12'h024;
  localparam logic [11:0] ADDRESS_TRACK1    = 12'h028;
  localparam logic [11:0] ADDRESS_TRACKS    = 12'h02C;
  localparam logic [11:0] ADDRESS_MTEST_CTRL   = 12'h030;
  localparam logic [11:0] ADDRESS_MTEST_STATUS = 12'h034;
  localparam logic [11:0] ADDRESS_MTEST_RESULT = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h5249_4301;

  // REGISTERS
  logic        bypass;
  logic        commit;
  logic [1:0]  track_enable;
  logic [15:0] threshold;
  logic [4:0]  gate_width;
  logic [4:0]  mask_width;
  logic [2:0]  miss_limit;
  logic [7:0]  alpha;
  logic [7:0]  beta;
  logic        beat_overflow;
  logic        out_saturated;
  logic        status_new;
  logic [15:0] chirp_count;
  logic [1:0]  track_valid;
  logic [15:0] slope0;
  logic [15:0] start0;
  logic [15:0] slope1;
  logic [15:0] start1;
  logic        test_busy;
  logic        test_done_q;
  logic        test_aborted_q;
  logic [4:0]  test_pass_q;
  logic [4:0]  test_fail_q;
  logic [2:0]  test_macro_q;
  logic [7:0]  test_address_q;
  logic [4:0]  test_bit_q;

  // DECODE
  logic        completing;    // access phase that ends at this edge
  logic        write_access;
  logic        address_known;
  logic        address_writable;
  logic        access_error;
  logic [31:0] read_value;

  assign completing = apb_psel && apb_penable && apb_pready;

  always_comb begin
    address_known = 1'b1;
    address_writable = 1'b0;
    read_value = '0;
    case (apb_paddr)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_CTRL: begin
        address_writable = 1'b1;
        read_value[0] = bypass;
        read_value[1] = commit;
        read_value[3:2] = track_enable;
      end
      ADDRESS_THRESHOLD: begin
        address_writable = 1'b1;
        read_value[15:0] = threshold;
      end
      ADDRESS_WIDTHS: begin
        address_writable = 1'b1;
        read_value[4:0] = gate_width;
        read_value[12:8] = mask_width;
        read_value[18:16] = miss_limit;
      end
      ADDRESS_GAINS: begin
        address_writable = 1'b1;
        read_value[7:0] = alpha;
        read_value[15:8] = beta;
      end
      ADDRESS_STATUS: begin
        address_writable = 1'b1;
        read_value[0] = beat_overflow;
        read_value[1] = status_new;
        read_value[2] = out_saturated;
        read_value[31:16] = chirp_count;
      end
      ADDRESS_TRACK0: begin
        read_value[15:0] = slope0;
        read_value[31:16] = start0;
      end
      ADDRESS_TRACK1: begin
        read_value[15:0] = slope1;
        read_value[31:16] = start1;
      end
      ADDRESS_TRACKS: begin
        read_value[1:0] = track_valid;
      end
      ADDRESS_MTEST_CTRL: begin
        address_writable = 1'b1;
        read_value[1] = test_inject;
        read_value[12:8] = test_select;
        read_value[20:16] = test_inject_bit;
        read_value[31:24] = test_inject_address;
      end
      ADDRESS_MTEST_STATUS: begin
        read_value[0] = test_busy;
        read_value[1] = test_done_q;
        read_value[2] = test_aborted_q;
        read_value[12:8] = test_pass_q;
        read_value[20:16] = test_fail_q;
      end
      ADDRESS_MTEST_RESULT: begin
        read_value[2:0] = test_macro_q;
        read_value[15:8] = test_address_q;
        read_value[20:16] = test_bit_q;
        read_value[31] = (test_fail_q != '0);
      end
      default: begin
        address_known = 1'b0;
      end
    endcase
  end

  assign access_error = !address_known || (apb_pwrite && !address_writable);
  assign write_access = completing && apb_pwrite && !access_error;

  // RESPONSE
  // Read data and error are registered in the setup phase to avoid a wait state in the access phase.
  // The response registers change only while the slave is selected, in the cycle after it, when they
  // clear, and in the first cycle after the reset, when pready rises.
  logic selected_q;
  logic response_load;
  logic clk_response;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      selected_q <= 1'b0;
    end else begin
      selected_q <= apb_psel;
    end
  end

  assign response_load = apb_psel || selected_q || !apb_pready;

  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_response_gate (
    .clk       (pclk),
    .enable    (!presetn || response_load),
    .scan_en   (scan_en),
    .clk_gated (clk_response)
  );
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk_response or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (!apb_psel) begin
        apb_prdata <= '0;
        apb_pslverr <= 1'b0;
      end else if (!completing) begin
        apb_prdata <= (apb_pwrite || access_error) ? '0 : read_value;
        apb_pslverr <= access_error;
      end
    end
  end

  // CONFIGURATION REGISTERS
  // The gates here are also open while presetn is asserted. Flops behind a closed gate would otherwise miss
  // their reset in simulation when the reset is asserted from time zero and makes no edge.
  logic clk_ctrl;
  logic clk_threshold;
  logic clk_widths;
  logic clk_gains;

  ric_clock_gate u_ctrl_gate (
    .clk       (pclk),
    .enable    (!presetn || (write_access && apb_paddr == ADDRESS_CTRL)),
    .scan_en   (scan_en),
    .clk_gated (clk_ctrl)
  );

  ric_clock_gate u_threshold_gate (
    .clk       (pclk),
    .enable    (!presetn || (write_access && apb_paddr == ADDRESS_THRESHOLD)),
    .scan_en   (scan_en),
    .clk_gated (clk_threshold)
  );

  ric_clock_gate u_widths_gate (
    .clk       (pclk),
    .enable    (!presetn || (write_access && apb_paddr == ADDRESS_WIDTHS)),
    .scan_en   (scan_en),
    .clk_gated (clk_widths)
  );

  ric_clock_gate u_gains_gate (
    .clk       (pclk),
    .enable    (!presetn || (write_access && apb_paddr == ADDRESS_GAINS)),
    .scan_en   (scan_en),
    .clk_gated (clk_gains)
  );

  always_ff @(posedge clk_ctrl or negedge presetn) begin
    if (!presetn) begin
      bypass <= ric_pkg::CONFIG_DEFAULT.bypass;
      commit <= 1'b0;
      track_enable <= ric_pkg::CONFIG_DEFAULT.track_enable;
    end else begin
      bypass <= apb_pwdata[0];
      commit <= apb_pwdata[1];
      track_enable <= apb_pwdata[3:2];
    end
  end

  always_ff @(posedge clk_threshold or negedge presetn) begin
    if (!presetn) begin
      threshold <= ric_pkg::CONFIG_DEFAULT.threshold;
    end else begin
      threshold <= apb_pwdata[15:0];
    end
  end

  always_ff @(posedge clk_widths or negedge presetn) begin
    if (!presetn) begin
      gate_width <= ric_pkg::CONFIG_DEFAULT.gate_width;
      mask_width <= ric_pkg::CONFIG_DEFAULT.mask_width;
      miss_limit <= ric_pkg::CONFIG_DEFAULT.miss_limit;
    end else begin
      gate_width <= apb_pwdata[4:0];
      mask_width <= apb_pwdata[12:8];
      miss_limit <= apb_pwdata[18:16];
    end
  end

  always_ff @(posedge clk_gains or negedge presetn) begin
    if (!presetn) begin
      alpha <= ric_pkg::CONFIG_DEFAULT.alpha;
      beta <= ric_pkg::CONFIG_DEFAULT.beta;
    end else begin
      alpha <= apb_pwdata[7:0];
      beta <= apb_pwdata[15:8];
    end
  end

  assign config_set = '{
    bypass:       bypass,
    threshold:    threshold,
    gate_width:   gate_width,
    mask_width:   mask_width,
    miss_limit:   miss_limit,
    track_enable: track_enable,
    alpha:        alpha,
    beta:         beta
  };
  assign config_commit = commit;

  // STATUS FLAGS
  // A flag set by the handshake wins over a write-one-to-clear at the same edge, so no event is lost.
  logic write_status;
  logic clk_status_flags;

  assign write_status = write_access && apb_paddr == ADDRESS_STATUS;

  ric_clock_gate u_status_flags_gate (
    .clk       (pclk),
    .enable    (!presetn || status_load || write_status),
    .scan_en   (scan_en),
    .clk_gated (clk_status_flags)
  );

  always_ff @(posedge clk_status_flags or negedge presetn) begin
    if (!presetn) begin
      beat_overflow <= 1'b0;
      status_new <= 1'b0;
      out_saturated <= 1'b0;
    end else begin
      beat_overflow <= (status_load && status_value.beat_overflow)
                    || (beat_overflow && !(write_status && apb_pwdata[0]));
      status_new <= (status_load && status_is_new)
                 || (status_new && !(write_status && apb_pwdata[1]));
      out_saturated <= (status_load && status_saturated)
                    || (out_saturated && !(write_status && apb_pwdata[2]));
    end
  end

  // CHIRP STATUS
  logic clk_chirp_status;

  ric_clock_gate u_chirp_status_gate (
    .clk       (pclk),
    .enable    (!presetn || (status_load && status_is_new)),
    .scan_en   (scan_en),
    .clk_gated (clk_chirp_status)
  );

  always_ff @(posedge clk_chirp_status or negedge presetn) begin
    if (!presetn) begin
      chirp_count <= '0;
      track_valid <= '0;
      slope0 <= '0;
      start0 <= '0;
      slope1 <= '0;
      start1 <= '0;
    end else begin
      chirp_count <= status_value.chirp_count;
      track_valid <= status_value.track_valid;
      slope0 <= status_value.slope0;
      start0 <= status_value.start0;
      slope1 <= status_value.slope1;
      start1 <= status_value.start1;
    end
  end

  // MEMORY TEST
  // The request rises with an accepted start and falls when the result is taken. The selection and inject
  // fields are written only while no test is in flight, so the core reads them stable, and the result is
  // loaded only when the core's done has passed its synchronizer.
  logic test_done_seen;
  logic write_test_ctrl;
  logic test_start;
  logic take_result;
  logic clk_test_ctrl;
  logic clk_test_result;

  ric_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_test_done_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (test_done),
    .data_out (test_done_seen)
  );

  assign test_busy = test_request || test_done_seen;
  assign write_test_ctrl = write_access && (apb_paddr == ADDRESS_MTEST_CTRL) && !test_busy;
  assign test_start = write_test_ctrl && apb_pwdata[0];
  assign take_result = test_request && test_done_seen;

  // verilator lint_off SYNCASYNCNET
  ric_clock_gate u_test_ctrl_gate (
    .clk       (pclk),
    .enable    (!presetn || write_test_ctrl),
    .scan_en   (scan_en),
    .clk_gated (clk_test_ctrl)
  );

  ric_clock_gate u_test_result_gate (
    .clk       (pclk),
    .enable    (!presetn || test_start || take_result),
    .scan_en   (scan_en),
    .clk_gated (clk_test_result)
  );
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk_test_ctrl or negedge presetn) begin
    if (!presetn) begin
      test_select <= 5'h1F;
      test_inject <= 1'b0;
      test_inject_address <= '0;
      test_inject_bit <= '0;
    end else begin
      test_select <= apb_pwdata[12:8];
      test_inject <= apb_pwdata[1];
      test_inject_address <= apb_pwdata[31:24];
      test_inject_bit <= apb_pwdata[20:16];
    end
  end

  always_ff @(posedge clk_test_result or negedge presetn) begin
    if (!presetn) begin
      test_request <= 1'b0;
      test_done_q <= 1'b0;
      test_aborted_q <= 1'b0;
      test_pass_q <= '0;
      test_fail_q <= '0;
      test_macro_q <= '0;
      test_address_q <= '0;
      test_bit_q <= '0;
    end else if (test_start) begin
      test_request <= 1'b1;
      test_done_q <= 1'b0;
      test_aborted_q <= 1'b0;
      test_pass_q <= '0;
      test_fail_q <= '0;
      test_macro_q <= '0;
      test_address_q <= '0;
      test_bit_q <= '0;
    end else begin
      test_request <= 1'b0;
      test_done_q <= 1'b1;
      test_aborted_q <= test_aborted;
      test_pass_q <= test_pass;
      test_fail_q <= test_fail;
      test_macro_q <= test_macro;
      test_address_q <= test_address;
      test_bit_q <= test_bit;
    end
  end

  // GATE CHECKS
  // While the response gate is closed the free clock would load what the registers hold.
  // verilator lint_off SYNCASYNCNET
  response_closed_holds : assert property (
    @(posedge pclk) disable iff (!presetn || scan_en || test_mode)
    !response_load |-> apb_pready && (apb_prdata == '0) && !apb_pslverr
  );

  // The saturation flag loads only at edges where the status flags gate is open.
  flags_closed_holds : assert property (
    @(posedge pclk) disable iff (!presetn || scan_en || test_mode)
    !(status_load || write_status) |-> (((status_load && status_saturated)
                                         || (out_saturated && !(write_status && apb_pwdata[2]))) == out_saturated)
  );
  // verilator lint_on SYNCASYNCNET

endmodule

// Four-phase handshake that carries the configuration to the core and the status back to the APB side.
module ric_config_sync (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 scan_en,
  input  logic                 test_mode,

  // CORE SIDE
  input  logic                 config_request,
  input  logic                 status_request,
  input  ric_pkg::ric_status_t core_status,
  input  logic                 saturation_event,
  output logic                 status_taken,
  output ric_pkg::ric_config_t pending_config,

  // APB SIDE
  input  ric_pkg::ric_config_t config_set,
  input  logic                 config_commit,
  output ric_pkg::ric_status_t status_value,
  output logic                 status_is_new,
  output logic                 status_saturated,
  output logic                 status_load
);

  // After a core reset the APB side may still answer the request that the reset cut off, for up to
  // three pclk periods. The core starts nothing for GUARD_CYCLES cycles, enough for pclk down to 15 MHz.
  localparam int GUARD_CYCLES = 31;
  localparam int GUARD_BITS = $clog2(GUARD_CYCLES + 1);

  // CORE SIDE STATE
  logic                  config_wanted;       // set at reset exit
  logic                  status_wanted;
  logic                  saturation_wanted;   // a clipped output beat since the last start
  logic [GUARD_BITS-1:0] guard_count;
  logic                  transfer_loaded;     // status loaded, request rises next cycle
  logic                  request;             // to the APB side
  logic                  request_config;      // the running handshake loads the pending set
  logic                  acknowledge_synced;
  logic                  start;
  logic                  finish;
  logic                  pending_load;

  // APB SIDE STATE
  logic                  request_synced;
  logic                  captured;            // transfer registers loaded, acknowledge rises next cycle
  logic                  acknowledge;         // to the core side
  logic                  capture;

  // TRANSFER REGISTERS
  // Only the handshake loads them and neither reset clears them, so a reset of one side can't mix old and new bits.
  ric_pkg::ric_status_t  status_transfer;
  logic                  status_transfer_new;
  logic                  saturation_transfer;
  ric_pkg::ric_config_t  config_transfer;
  logic                  config_transfer_commit;

  // CORE SIDE CONTROL
  // A dropped beat needs no flag here: the input unit's sticky overflow stays set until a start carries it.
  assign start = !transfer_loaded
               && !request
               && !acknowledge_synced
               && guard_count == '0
               && (config_wanted || status_wanted || saturation_wanted || core_status.beat_overflow);
  assign finish = request && acknowledge_synced;
  assign pending_load = finish && request_config && config_transfer_commit;
  assign status_taken = start;

  // The core-side control changes only while the guard counts, in a handshake, or on a request.
  // The gates of the control are also open in reset, so the reset values load in simulation even
  // when the reset makes no edge.
  logic control_load;
  logic clk_control;
  logic clk_guard;

  assign control_load = start || transfer_loaded || request || acknowledge_synced
                     || config_request || status_request || saturation_event;

  ric_clock_gate u_guard_gate (
    .clk       (clk_core),
    .enable    (!rst_core_n || (guard_count != '0)),
    .scan_en   (scan_en),
    .clk_gated (clk_guard)
  );

  ric_clock_gate u_control_gate (
    .clk       (clk_core),
    .enable    (!rst_core_n || control_load),
    .scan_en   (scan_en),
    .clk_gated (clk_control)
  );

  always_ff @(posedge clk_guard or negedge rst_core_n) begin
    if (!rst_core_n) begin
      guard_count <= GUARD_CYCLES[GUARD_BITS-1:0];
    end else begin
      guard_count <= guard_count - 1'b1;
    end
  end

  always_ff @(posedge clk_control or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_wanted <= 1'b1;
      status_wanted <= 1'b0;
      saturation_wanted <= 1'b0;
    end else if (start) begin
      config_wanted <= 1'b0;
      status_wanted <= 1'b0;
      saturation_wanted <= 1'b0;
    end else begin
      config_wanted <= config_wanted || config_request;
      status_wanted <= status_wanted || status_request;
      saturation_wanted <= saturation_wanted || saturation_event;
    end
  end

  // A request pulse in the start cycle is served by the handshake that starts.
  always_ff @(posedge clk_control or negedge rst_core_n) begin
    if (!rst_core_n) begin
      transfer_loaded <= 1'b0;
      request <= 1'b0;
      request_config <= 1'b0;
    end else begin
      transfer_loaded <= start;
      request <= transfer_loaded || (request && !acknowledge_synced);
      if (start) begin
        request_config <= config_wanted || config_request;
      end
    end
  end

  ric_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // STATUS TRANSFER
  logic clk_status_transfer;

  ric_clock_gate u_status_transfer_gate (
    .clk       (clk_core),
    .enable    (start),
    .scan_en   (scan_en),
    .clk_gated (clk_status_transfer)
  );

  always_ff @(posedge clk_status_transfer) begin
    status_transfer <= core_status;
    status_transfer_new <= status_wanted || status_request;
    saturation_transfer <= saturation_wanted || saturation_event;
  end

  // PENDING CONFIGURATION
  // The gate is also open in reset, so the defaults load in simulation even when the reset makes no edge.
  logic clk_pending;

  ric_clock_gate u_pending_gate (
    .clk       (clk_core),
    .enable    (!rst_core_n || pending_load),
    .scan_en   (scan_en),
    .clk_gated (clk_pending)
  );

  always_ff @(posedge clk_pending or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_config <= ric_pkg::CONFIG_DEFAULT;
    end else begin
      pending_config <= config_transfer;
    end
  end

  // APB SIDE CONTROL
  ric_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign capture = request_synced && !captured && !acknowledge;
  assign status_load = capture;

  // The APB-side control changes only while a request is seen or being answered.
  logic answer_load;
  logic clk_answer;

  assign answer_load = request_synced || captured || acknowledge;

  ric_clock_gate u_answer_gate (
    .clk       (pclk),
    .enable    (!presetn || answer_load),
    .scan_en   (scan_en),
    .clk_gated (clk_answer)
  );

  always_ff @(posedge clk_answer or negedge presetn) begin
    if (!presetn) begin
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      captured <= capture;
      acknowledge <= request_synced && (captured || acknowledge);
    end
  end

  // CONFIGURATION TRANSFER
  logic clk_config_transfer;

  ric_clock_gate u_config_transfer_gate (
    .clk       (pclk),
    .enable    (capture),
    .scan_en   (scan_en),
    .clk_gated (clk_config_transfer)
  );

  always_ff @(posedge clk_config_transfer) begin
    config_transfer <= config_set;
    config_transfer_commit <= config_commit;
  end

  assign status_value = status_transfer;
  assign status_is_new = status_transfer_new;
  assign status_saturated = saturation_transfer;

  // GATE CHECKS
  // While a control gate is closed the free clock would load what the registers hold.
  // verilator lint_off SYNCASYNCNET
  control_closed_holds : assert property (
    @(posedge clk_core) disable iff (!rst_core_n || scan_en || test_mode)
    !control_load |-> !transfer_loaded && !request
                      && ((config_wanted || config_request) == config_wanted)
                      && ((status_wanted || status_request) == status_wanted)
                      && ((saturation_wanted || saturation_event) == saturation_wanted)
  );

  answer_closed_holds : assert property (
    @(posedge pclk) disable iff (!presetn || scan_en || test_mode)
    !answer_load |-> !captured && !acknowledge && !capture
  );
  // verilator lint_on SYNCASYNCNET

endmodule

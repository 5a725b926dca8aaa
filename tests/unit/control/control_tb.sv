// Unit bench of the register file, the configuration handshake and the reset synchronizers.
`timescale 1ns/1ps

module control_tb;

  import ric_pkg::*;

  // CLOCKS AND RESETS
  // At both grades a few pclk periods make a whole number of core cycles, so the phases that one run meets
  // repeat. The bounds test therefore steps the pclk phase itself while the handshake is idle. The first pclk
  // edge is placed so that at 6.25 ns no pclk edge falls within 0.7 ns after a core edge, where the phase
  // checks sample.
  real core_period_ns = 7.1428;
  real pclk_period_ns = 20.0;
  real pclk_delay_ns = 0.0;    // added once to a low phase of pclk, then cleared

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_reset_n;
  logic apb_reset_n;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    void'($value$plusargs("pclk_period_ns=%f", pclk_period_ns));
    #3.9ns;
    forever begin
      #(pclk_period_ns / 2.0) pclk = ~pclk;
      if (!pclk && pclk_delay_ns > 0.0) begin
        #(pclk_delay_ns);
        pclk_delay_ns = 0.0;
      end
    end
  end

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // HANDSHAKE NETS
  ric_config_t config_set;
  logic        config_commit;
  ric_status_t status_value;
  logic        status_is_new;
  logic        status_saturated;
  logic        status_load;
  ric_config_t pending_config;
  logic        status_taken;
  logic        config_request = 1'b0;
  logic        status_request;
  logic        saturation_event = 1'b0;   // the subtractor's clipped beat
  ric_status_t core_status;

  // MEMORY TEST NETS
  logic        test_request;
  logic [4:0]  test_select;
  logic        test_inject;
  logic [7:0]  test_inject_address;
  logic [4:0]  test_inject_bit;
  logic        test_done;
  logic        test_aborted;
  logic [4:0]  test_pass;
  logic [4:0]  test_fail;
  logic [2:0]  test_macro;
  logic [7:0]  test_address;
  logic [4:0]  test_bit;
  logic        test_hold;
  logic        test_reset_n;

  // DESIGN
  ric_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .hold      (test_hold),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  ric_reset_sync u_test_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_out_n (test_reset_n)
  );

  ric_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  ric_apb_regs u_regs (
    .pclk          (pclk),
    .presetn       (apb_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .config_set    (config_set),
    .config_commit (config_commit),
    .status_value  (status_value),
    .status_is_new (status_is_new),
    .status_saturated (status_saturated),
    .status_load   (status_load),
    .test_request        (test_request),
    .test_select         (test_select),
    .test_inject         (test_inject),
    .test_inject_address (test_inject_address),
    .test_inject_bit     (test_inject_bit),
    .test_done           (test_done),
    .test_aborted        (test_aborted),
    .test_pass           (test_pass),
    .test_fail           (test_fail),
    .test_macro          (test_macro),
    .test_address        (test_address),
    .test_bit            (test_bit)
  );

  // One sequence serves the five macros, so one slice on one stand-in macro answers for all five.
  ric_test_command_t       test_command;
  ric_test_operation_t     test_operation;
  logic [4:0]              test_selected;
  logic                    test_busy;
  ric_test_result_t        slice_result;
  logic                    ram_select;        // BIST_EN, which the stand-in does not need
  logic                    ram_write;
  logic                    ram_read;
  logic                    ram_capture;
  logic [7:0]              ram_address;
  logic [31:0]             ram_data;
  logic [31:0]             ram_mask;
  logic [31:0]             ram_words [256];
  logic [31:0]             ram_dout;
  logic [31:0]             ram_dout_capture;

  ric_memory_test_control u_test_control (
    .clk                    (clk_core),
    .rst_n                  (test_reset_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .request                (test_request),
    .request_select         (test_select),
    .request_inject         (test_inject),
    .request_inject_address (test_inject_address),
    .request_inject_bit     (test_inject_bit),
    .done                   (test_done),
    .result_aborted         (test_aborted),
    .result_pass            (test_pass),
    .result_fail            (test_fail),
    .result_macro           (test_macro),
    .result_address         (test_address),
    .result_bit             (test_bit),
    .hold                   (test_hold),
    .command                (test_command),
    .select                 (test_selected),
    .busy                   (test_busy),
    .record                 ({5{slice_result}})
  );

  ric_memory_test_sequencer u_test_sequencer (
    .clk       (clk_core),
    .rst_n     (test_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .command   (test_command),
    .busy      (test_busy),
    .operation (test_operation)
  );

  ric_memory_test_slice u_test_slice (
    .clk          (clk_core),
    .rst_n        (test_reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .selected     (test_selected[0]),
    .operation    (test_operation),
    .result       (slice_result),
    .test_select  (ram_select),
    .test_write   (ram_write),
    .test_read    (ram_read),
    .test_capture (ram_capture),
    .test_address (ram_address),
    .test_data    (ram_data),
    .test_mask    (ram_mask),
    .read_data    (ram_dout_capture)
  );

  // Stand-in macro behind its BIST pins, with the wrapper's capture register
  always @(posedge clk_core) begin
    if (ram_write) begin
      ram_words[ram_address] <= (ram_words[ram_address] & ~ram_mask) | (ram_data & ram_mask);
    end
    if (ram_read) begin
      ram_dout <= ram_words[ram_address];
    end
    if (ram_capture) begin
      ram_dout_capture <= ram_dout;
    end
  end

  ric_config_sync u_sync (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .pclk           (pclk),
    .presetn        (apb_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .config_request (config_request),
    .status_request (status_request),
    .core_status    (core_status),
    .saturation_event (saturation_event),
    .status_taken   (status_taken),
    .pending_config (pending_config),
    .config_set     (config_set),
    .config_commit  (config_commit),
    .status_value   (status_value),
    .status_is_new  (status_is_new),
    .status_saturated (status_saturated),
    .status_load    (status_load)
  );

  // CORE STAND-IN
  // Counts closed chirps and keeps a sticky overflow, as the tracker and the input unit do.
  logic        close_event = 1'b0;
  logic        overflow_event = 1'b0;
  logic [15:0] chirp_count;
  logic        beat_overflow;

  function automatic ric_status_t status_of(input logic [15:0] count, input logic overflow);
    ric_status_t value;
    value.beat_overflow = overflow;
    value.chirp_count = count;
    value.track_valid = count[1:0] ^ 2'b10;
    value.slope0 = count * 16'd37 + 16'd5;
    value.start0 = ~count;
    value.slope1 = {count[7:0], count[15:8]};
    value.start1 = count ^ 16'h5A5A;
    return value;
  endfunction

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      chirp_count <= '0;
      beat_overflow <= 1'b0;
      status_request <= 1'b0;
    end else begin
      if (close_event) begin
        chirp_count <= chirp_count + 1'b1;
      end
      beat_overflow <= overflow_event || (beat_overflow && !status_taken);
      status_request <= close_event;
    end
  end

  assign core_status = status_of(chirp_count, beat_overflow);

  // BOOKKEEPING
  int errors = 0;
  int checks = 0;
  int latency_max = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("MISS %0t: %s", $realtime, what);
    end
  endtask

  function automatic int cycles_since(input realtime origin, input realtime event_time);
    return int'((event_time - origin) / core_period_ns);
  endfunction

  // BOUNDS
  // Derived for the two periods of the run by handshake_bounds.py, which the Makefile calls. A run without
  // them fails, and +shorter takes one period off each to show that the worst case reaches it.
  real bound_capture_min_ns = 0.0;
  real bound_capture_max_ns = 0.0;
  int  bound_load_idle = 0;
  int  bound_whole = 0;
  int  bound_load_behind = 0;
  int  bound_reset_load = 0;
  real bound_saturation_idle_ns = 0.0;
  real bound_saturation_behind_ns = 0.0;
  real bound_overflow_idle_ns = 0.0;
  real bound_overflow_behind_ns = 0.0;
  int  bound_memory_hold = 0;
  real bound_memory_busy_min_ns = 0.0;
  real bound_memory_busy_max_ns = 0.0;
  bit  bounds_given;

  initial begin
    bounds_given = $value$plusargs("bound_capture_min_ns=%f", bound_capture_min_ns)
                 & $value$plusargs("bound_capture_max_ns=%f", bound_capture_max_ns)
                 & $value$plusargs("bound_load_idle=%d", bound_load_idle)
                 & $value$plusargs("bound_whole=%d", bound_whole)
                 & $value$plusargs("bound_load_behind=%d", bound_load_behind)
                 & $value$plusargs("bound_reset_load=%d", bound_reset_load)
                 & $value$plusargs("bound_saturation_idle_ns=%f", bound_saturation_idle_ns)
                 & $value$plusargs("bound_saturation_behind_ns=%f", bound_saturation_behind_ns)
                 & $value$plusargs("bound_overflow_idle_ns=%f", bound_overflow_idle_ns)
                 & $value$plusargs("bound_overflow_behind_ns=%f", bound_overflow_behind_ns)
                 & $value$plusargs("bound_memory_hold=%d", bound_memory_hold)
                 & $value$plusargs("bound_memory_busy_min_ns=%f", bound_memory_busy_min_ns)
                 & $value$plusargs("bound_memory_busy_max_ns=%f", bound_memory_busy_max_ns);
    if ($test$plusargs("shorter")) begin
      bound_capture_max_ns -= core_period_ns;
      bound_load_idle -= 1;
      bound_whole -= 1;
      bound_load_behind -= 1;
      bound_reset_load -= 1;
      bound_saturation_idle_ns -= core_period_ns;
      bound_saturation_behind_ns -= core_period_ns;
      bound_overflow_idle_ns -= core_period_ns;
      bound_overflow_behind_ns -= core_period_ns;
      bound_memory_hold -= 1;
      bound_memory_busy_max_ns -= core_period_ns;
    end
  end

  // EVENT TIMES
  // Each probe reads the handshake as it was before the edge, so the time is that of the edge that acts.
  realtime start_time = 0;
  realtime capture_time = 0;
  realtime load_time = 0;
  realtime idle_time = 0;
  realtime saturation_time = 0;
  realtime overflow_time = 0;
  realtime release_time = 0;
  realtime apb_busy_time = 0;
  int      starts = 0;

  always @(posedge clk_core) begin
    if (core_reset_n && u_sync.start) begin
      start_time = $realtime;
      starts++;
    end
    if (core_reset_n && u_sync.finish && u_sync.request_config) begin
      load_time = $realtime;
    end
    if (core_reset_n && u_sync.acknowledge_synced && !u_sync.u_acknowledge_sync.first_stage) begin
      idle_time = $realtime;
    end
  end

  always @(posedge pclk) begin
    if (apb_reset_n && u_sync.capture) begin
      capture_time = $realtime;
      if (status_saturated) begin
        saturation_time = $realtime;
      end
      if (status_value.beat_overflow) begin
        overflow_time = $realtime;
      end
    end
  end

  always @(posedge core_reset_n) begin
    release_time = $realtime;
  end

  realtime memory_start_time = 0;
  realtime memory_idle_time = 0;
  realtime hold_rise_time = 0;
  realtime hold_fall_time = 0;

  always @(posedge pclk) begin
    if (apb_reset_n && u_regs.test_start) begin
      memory_start_time = $realtime;
    end
  end

  realtime done_rise_time = 0;

  always @(negedge u_regs.test_busy) memory_idle_time = $realtime;
  always @(posedge test_hold) hold_rise_time = $realtime;
  always @(negedge test_hold) hold_fall_time = $realtime;
  always @(posedge test_done) done_rise_time = $realtime;

  // The APB side must be idle whenever the core starts a handshake, also after a core reset cut one off:
  // that is what the guard time after the reset is for.
  function automatic bit apb_side_idle();
    return !u_sync.u_request_sync.first_stage && !u_sync.request_synced && !u_sync.captured && !u_sync.acknowledge;
  endfunction

  always @(posedge pclk) begin
    #0.01ns;
    if (apb_reset_n && !apb_side_idle()) begin
      apb_busy_time = $realtime;
    end
  end

  always @(posedge clk_core) begin
    if (core_reset_n && apb_reset_n && u_sync.start) begin
      check(apb_side_idle(), "a handshake started while the APB side was still answering the last one");
    end
  end

  // TRANSFER STABILITY
  // A transfer register may only be loaded while the other side can't be sampling it
  always @(posedge clk_core) begin
    if (core_reset_n && u_sync.start) begin
      check(!u_sync.u_request_sync.first_stage && !u_sync.request_synced,
            "status transfer loaded while the APB side may capture it");
    end
  end

  // Request rises a cycle after the status load, for the same reason on the core side
  always @(posedge clk_core) begin
    bit start_edge;
    start_edge = core_reset_n && u_sync.start;
    #0.01ns;
    if (start_edge) begin
      check(!u_sync.request, "request rose at the status load edge");
    end
  end

  // Acknowledge rises a cycle after the capture, so a reset racing the capture edge can't acknowledge a mixed set
  always @(posedge pclk) begin
    bit capture_edge;
    capture_edge = apb_reset_n && u_sync.capture;
    #0.01ns;
    if (capture_edge) begin
      check(!u_sync.acknowledge, "acknowledge rose at the capture edge");
    end
  end

  always @(posedge pclk) begin
    if (apb_reset_n && u_sync.capture) begin
      check(!u_sync.u_acknowledge_sync.first_stage && !u_sync.acknowledge_synced,
            "configuration transfer loaded while the core may take it");
    end
  end

  // APB TRANSFERS
  // Inputs change 1 ns after a rising edge and outputs are sampled at the falling edge, clear of the edge.
  // With at_edge set the caller has just seen a rising edge and the setup phase starts after it.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, input bit at_edge = 0);
    logic ready;
    if (!at_edge) begin
      @(posedge pclk);
    end
    #1ns;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1ns;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
    end while (!ready);
    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected = 0);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1'b1, address, data, read_data, error);
    check(error == error_expected, $sformatf("write 0x%03h: pslverr %0b, expected %0b", address, error, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit error_expected = 0);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    check(error == error_expected, $sformatf("read 0x%03h: pslverr %0b, expected %0b", address, error, error_expected));
    if (error) begin
      check(data == '0, $sformatf("read 0x%03h with error: prdata 0x%08h, expected 0", address, data));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    check(data == expected, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // CONFIGURATION SETS
  function automatic ric_config_t random_set();
    ric_config_t value;
    value.bypass = 1'($urandom);
    value.threshold = 16'($urandom);
    value.gate_width = 5'($urandom);
    value.mask_width = 5'($urandom);
    value.miss_limit = 3'($urandom);
    value.track_enable = 2'($urandom);
    value.alpha = 8'($urandom);
    value.beta = 8'($urandom);
    return value;
  endfunction

  function automatic logic [31:0] ctrl_word(input ric_config_t value, input bit commit);
    return {28'd0, value.track_enable, commit, value.bypass};
  endfunction

  task automatic write_set(input ric_config_t value, input bit commit);
    apb_write(12'h004, ctrl_word(value, 1'b0));
    apb_write(12'h008, {16'd0, value.threshold});
    apb_write(12'h00C, {13'd0, value.miss_limit, 3'd0, value.mask_width, 3'd0, value.gate_width});
    apb_write(12'h010, {16'd0, value.beta, value.alpha});
    if (commit) begin
      apb_write(12'h004, ctrl_word(value, 1'b1));
    end
  endtask

  task automatic expect_registers(input ric_config_t value, input bit commit, input string what);
    expect_read(12'h004, ctrl_word(value, commit), what);
    expect_read(12'h008, {16'd0, value.threshold}, what);
    expect_read(12'h00C, {13'd0, value.miss_limit, 3'd0, value.mask_width, 3'd0, value.gate_width}, what);
    expect_read(12'h010, {16'd0, value.beta, value.alpha}, what);
  endtask

  // Reads STATUS, TRACKS, TRACK0 and TRACK1 and checks that they describe one chirp
  task automatic expect_status(input logic [15:0] count, input bit status_new, input bit overflow, input string what,
                               input bit saturated = 1'b0);
    ric_status_t value;
    value = status_of(count, overflow);
    if (count == 0) begin
      value = '0;
    end
    expect_read(12'h020, {value.chirp_count, 13'd0, saturated, status_new, overflow}, what);
    expect_read(12'h02C, {30'd0, value.track_valid}, what);
    expect_read(12'h024, {value.start0, value.slope0}, what);
    expect_read(12'h028, {value.start1, value.slope1}, what);
  endtask

  task automatic read_status_count(output logic [15:0] count);
    logic [31:0] data;
    apb_read(12'h020, data);
    count = data[31:16];
  endtask

  // CORE SIDE EVENTS
  task automatic pulse_config_request();
    @(posedge clk_core);
    #0.5ns;
    config_request = 1'b1;
    @(posedge clk_core);
    #0.5ns;
    config_request = 1'b0;
  endtask

  task automatic close_chirp();
    @(posedge clk_core);
    #0.5ns;
    close_event = 1'b1;
    @(posedge clk_core);
    #0.5ns;
    close_event = 1'b0;
  endtask

  task automatic raise_overflow();
    @(posedge clk_core);
    #0.5ns;
    overflow_event = 1'b1;
    @(posedge clk_core);
    #0.5ns;
    overflow_event = 1'b0;
  endtask

  // The stand-in's sticky overflow is a request of its own until a start takes it
  function automatic bit handshake_idle();
    return !u_sync.config_wanted && !u_sync.status_wanted && !u_sync.saturation_wanted && !beat_overflow
        && !u_sync.transfer_loaded && !u_sync.request
        && !u_sync.acknowledge_synced && !u_sync.acknowledge && !u_sync.request_synced && !u_sync.captured
        && u_sync.guard_count == 0;
  endfunction

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    repeat (3) @(posedge clk_core);
    while (!handshake_idle() || !core_reset_n || !apb_reset_n) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 2000) begin
        check(1'b0, "handshake never returned to idle");
        return;
      end
    end
    repeat (4) @(posedge clk_core);
  endtask

  // Configuration request and wait for the pending set, measuring the latency in core cycles
  task automatic request_and_wait();
    int cycles;
    pulse_config_request();
    cycles = 1;
    while (!(u_sync.finish && u_sync.request_config)) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles > latency_max) begin
      latency_max = cycles;
    end
    wait_idle();
  endtask

  // RESETS
  task automatic core_reset(input realtime width);
    rst_core_n = 1'b0;
    #1ns;
    check(pending_config == CONFIG_DEFAULT, "pending set is not the default while the core is in reset");
    #(width - 1ns);
    rst_core_n = 1'b1;
  endtask

  task automatic apb_reset(input realtime width);
    presetn = 1'b0;
    #1ns;
    check(!apb_pready, "pready high while presetn is asserted");
    #(width - 1ns);
    presetn = 1'b1;
  endtask

  // HANDSHAKE PHASES
  localparam int PHASES = 12;

  function automatic bit in_phase(input int phase);
    case (phase)
      0: return u_sync.config_wanted || u_sync.status_wanted;
      1: return u_sync.transfer_loaded;
      2: return u_sync.request && !u_sync.u_request_sync.first_stage;
      3: return u_sync.u_request_sync.first_stage && !u_sync.request_synced;
      4: return u_sync.capture;
      5: return u_sync.captured;
      6: return u_sync.acknowledge && !u_sync.u_acknowledge_sync.first_stage;
      7: return u_sync.u_acknowledge_sync.first_stage && !u_sync.acknowledge_synced;
      8: return u_sync.finish;
      9: return !u_sync.request && u_sync.acknowledge;
      10: return !u_sync.acknowledge && u_sync.acknowledge_synced;
      default: return !u_sync.acknowledge && !u_sync.acknowledge_synced && !u_sync.request;
    endcase
  endfunction

  // Waits for the phase to begin, then returns 0.2 ns after the edge that began it
  task automatic wait_phase(input int phase);
    int edges;
    if (phase == PHASES - 1) begin
      wait_phase(8);
    end
    edges = 0;
    #0.01ns;
    while (!in_phase(phase)) begin
      @(posedge clk_core or posedge pclk);
      #0.01ns;
      edges++;
      if (edges > 2000) begin
        check(1'b0, $sformatf("phase %0d never reached", phase));
        return;
      end
    end
    #0.19ns;
    check(in_phase(phase), $sformatf("phase %0d left before the reset", phase));
  endtask

  // Returns just after the pclk edge at which the request reaches the first synchronizer stage. A transfer
  // whose setup phase starts now completes at the capture edge.
  task automatic wait_edge_before_capture();
    do begin
      @(posedge pclk);
      #0.01ns;
    end while (!(u_sync.u_request_sync.first_stage && !u_sync.request_synced && !u_sync.captured && !u_sync.acknowledge));
  endtask

  // Returns just after the pclk edge that begins the capture cycle
  task automatic wait_capture_cycle();
    do begin
      @(posedge pclk);
      #0.01ns;
    end while (!u_sync.capture);
  endtask

  // What each side had seen of the other when a reset was asserted
  int finishes = 0;
  int finishes_at_start;
  int loads = 0;
  int loads_at_start;

  always @(posedge pclk) begin
    if (u_sync.status_load) begin
      loads++;
    end
  end
  bit core_saw_acknowledge;
  bit apb_saw_request;

  always @(posedge clk_core) begin
    if (u_sync.finish) begin
      finishes++;
    end
  end

  // A phase that begins at an edge of one clock can end at an edge of the other a few picoseconds later, and a
  // reset aimed at it then lands in the next phase. Before such a case pclk is moved until none of its next
  // edges falls within 0.3 ns of a core edge.
  realtime core_edge_time = 0;
  realtime pclk_edge_time = 0;

  always @(posedge clk_core) core_edge_time = $realtime;
  always @(posedge pclk) pclk_edge_time = $realtime;

  task automatic keep_edges_apart();
    for (int attempt = 0; attempt < 6; attempt++) begin
      bit close;
      close = 1'b0;
      @(posedge clk_core);
      #0.01ns;
      for (int k = 1; k <= 12; k++) begin
        real offset;
        offset = pclk_edge_time + k * pclk_period_ns - core_edge_time;
        offset = offset - core_period_ns * $floor(offset / core_period_ns);
        if (offset < 0.3 || offset > core_period_ns - 0.3) begin
          close = 1'b1;
        end
      end
      if (!close) begin
        return;
      end
      shift_pclk(0.7);
    end
  endtask

  task automatic note_start();
    finishes_at_start = finishes;
    loads_at_start = loads;
  endtask

  task automatic note_progress();
    core_saw_acknowledge = u_sync.u_acknowledge_sync.first_stage || u_sync.acknowledge_synced || finishes != finishes_at_start;
    apb_saw_request = u_sync.u_request_sync.first_stage || u_sync.request_synced || u_sync.captured || u_sync.acknowledge
                   || loads != loads_at_start;
  endtask

  // TESTS
  task automatic test_registers();
    logic [31:0] data;
    ric_config_t value;
    bit [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h044, 12'h100, 12'h400, 12'h800, 12'hFFC, 12'h040};
    bit [11:0] misaligned [6] = '{12'h001, 12'h002, 12'h005, 12'h006, 12'h00B, 12'h023};
    bit [11:0] read_only [6] = '{12'h000, 12'h024, 12'h028, 12'h02C, 12'h034, 12'h038};

    $display("test registers");
    expect_read(12'h000, 32'h5249_4301, "ID");
    @(posedge pclk);
    #1ns;
    check(apb_prdata == '0 && !apb_pslverr, "prdata or pslverr not 0 between transfers");
    expect_registers(CONFIG_DEFAULT, 1'b0, "reset value");
    expect_status(16'd0, 1'b0, 1'b0, "reset value");

    value = random_set();
    write_set(value, 1'b0);
    expect_registers(value, 1'b0, "written");
    apb_write(12'h004, 32'hFFFF_FFF0 | ctrl_word(value, 1'b1));
    expect_read(12'h004, ctrl_word(value, 1'b1), "unlisted CTRL bits");
    apb_write(12'h008, 32'hFFFF_0000 | value.threshold);
    expect_read(12'h008, {16'd0, value.threshold}, "unlisted THRESHOLD bits");
    apb_write(12'h00C, 32'hFFF8_E0E0 | {value.miss_limit, 3'd0, value.mask_width, 3'd0, value.gate_width});
    expect_read(12'h00C, {13'd0, value.miss_limit, 3'd0, value.mask_width, 3'd0, value.gate_width}, "unlisted WIDTHS bits");
    apb_write(12'h010, 32'hFFFF_0000 | {value.beta, value.alpha});
    expect_read(12'h010, {16'd0, value.beta, value.alpha}, "unlisted GAINS bits");

    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    foreach (misaligned[i]) begin
      apb_read(misaligned[i], data, 1'b1);
      apb_write(misaligned[i], 32'h0000_0000, 1'b1);
    end
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
    end
    expect_registers(value, 1'b1, "after refused writes");
    expect_read(12'h000, 32'h5249_4301, "ID after write");
    expect_status(16'd0, 1'b0, 1'b0, "after refused writes");

    // Write one to clear with no flag set, and the other STATUS bits
    apb_write(12'h020, 32'hFFFF_FFFF);
    expect_status(16'd0, 1'b0, 1'b0, "after STATUS write");

    // Reset to defaults
    apb_reset(50ns);
    expect_registers(CONFIG_DEFAULT, 1'b0, "after presetn");
  endtask

  task automatic test_status();
    logic [31:0] data;
    logic error;
    ric_config_t value;
    int loads_before;
    $display("test status");
    wait_idle();

    // Chirp status arrives marked new
    close_chirp();
    wait_idle();
    expect_status(16'd1, 1'b1, 1'b0, "first chirp");
    apb_write(12'h020, 32'h0000_0001);
    expect_status(16'd1, 1'b1, 1'b0, "W1C of beat_overflow alone");
    apb_write(12'h020, 32'h0000_0002);
    expect_status(16'd1, 1'b0, 1'b0, "status_new cleared");

    // A dropped beat runs a handshake of its own, which leaves the chirp registers alone
    loads_before = loads;
    raise_overflow();
    check(beat_overflow, "stand-in overflow not set");
    wait_idle();
    check(loads == loads_before + 1, $sformatf("dropped beat alone: %0d handshakes", loads - loads_before));
    expect_status(16'd1, 1'b0, 1'b1, "overflow by its own handshake");
    check(!beat_overflow, "status_taken did not clear the sticky overflow");
    apb_write(12'h020, 32'h0000_0001);
    expect_status(16'd1, 1'b0, 1'b0, "beat_overflow cleared");

    // Sticky through a configuration handshake without an overflow
    raise_overflow();
    wait_idle();
    request_and_wait();
    expect_status(16'd1, 1'b0, 1'b1, "overflow kept through a configuration handshake");
    apb_write(12'h020, 32'h0000_0001);
    expect_status(16'd1, 1'b0, 1'b0, "beat_overflow cleared again");

    // Both requests in one cycle are served by one handshake
    value = random_set();
    write_set(value, 1'b1);
    @(posedge clk_core);
    #0.5ns;
    close_event = 1'b1;
    @(posedge clk_core);
    #0.5ns;
    close_event = 1'b0;
    config_request = 1'b1;
    @(posedge clk_core);
    #0.5ns;
    config_request = 1'b0;
    wait_idle();
    check(pending_config == value, "config and status together: pending set");
    expect_status(16'd2, 1'b1, 1'b0, "config and status together");
    apb_write(12'h020, 32'h0000_0003);

    // A configuration request just after a status handshake started waits for it
    close_chirp();
    while (!u_sync.start) begin
      @(posedge clk_core);
      #0.5ns;
    end
    @(posedge clk_core);
    begin
      realtime origin;
      int cycles;
      origin = $realtime;
      #0.5ns;
      config_request = 1'b1;
      @(posedge clk_core);
      #0.5ns;
      config_request = 1'b0;
      wait_idle();
      cycles = cycles_since(origin, load_time);
      $display("handshake latency behind a running handshake: %0d core cycles", cycles);
      check(cycles <= bound_load_behind, $sformatf("configuration request waited %0d cycles behind a running handshake, bound %0d",
                                                   cycles, bound_load_behind));
    end
    wait_idle();
    expect_status(16'd3, 1'b1, 1'b0, "status then configuration");
    apb_write(12'h020, 32'h0000_0003);

    // A close during a running handshake is served by a second one
    value = random_set();
    write_set(value, 1'b1);
    keep_edges_apart();
    pulse_config_request();
    wait_phase(2);
    close_chirp();
    wait_idle();
    check(pending_config == value, "close during handshake: pending set");
    expect_status(16'd4, 1'b1, 1'b0, "close during handshake");
    apb_write(12'h020, 32'h0000_0003);

    // A read whose setup phase ends at the capture edge returns the status before it
    close_chirp();
    wait_capture_cycle();
    apb_transfer(1'b0, 12'h020, '0, data, error, 1'b1);
    check(data[31:16] == 16'd4 && data[1] == 1'b0, $sformatf("read at the capture edge returns 0x%08h", data));
    wait_idle();
    expect_status(16'd5, 1'b1, 1'b0, "after read at the capture edge");
    apb_write(12'h020, 32'h0000_0003);

    // A new status and a clear of status_new at the same edge keep the flag set
    close_chirp();
    wait_edge_before_capture();
    apb_transfer(1'b1, 12'h020, 32'h0000_0002, data, error, 1'b1);
    wait_idle();
    expect_status(16'd6, 1'b1, 1'b0, "clear at the load edge");
    apb_write(12'h020, 32'h0000_0003);
  endtask

  task automatic test_commit();
    ric_config_t first;
    ric_config_t second;
    ric_config_t third;
    logic [31:0] data;
    logic error;
    $display("test commit");
    apb_reset(50ns);
    core_reset(30ns);
    wait_idle();
    check(pending_config == CONFIG_DEFAULT, "reset exit with COMMIT = 0 keeps the defaults");

    // Nothing is taken while COMMIT = 0
    first = random_set();
    write_set(first, 1'b0);
    request_and_wait();
    check(pending_config == CONFIG_DEFAULT, "set taken with COMMIT = 0");
    apb_write(12'h004, ctrl_word(first, 1'b1));
    check(pending_config == CONFIG_DEFAULT, "set taken without a handshake");
    request_and_wait();
    check(pending_config == first, "committed set not taken");

    // Clearing COMMIT before the request keeps the old set
    second = random_set();
    write_set(second, 1'b0);
    request_and_wait();
    check(pending_config == first, "COMMIT cleared: set changed");

    // COMMIT cleared by a write that completes at the capture edge: the set held before that edge is taken
    apb_write(12'h004, ctrl_word(second, 1'b1));
    pulse_config_request();
    wait_edge_before_capture();
    apb_transfer(1'b1, 12'h004, ctrl_word(second, 1'b0), data, error, 1'b1);
    wait_idle();
    check(pending_config == second, "COMMIT cleared at the capture edge: old COMMIT not used");
    expect_read(12'h004, ctrl_word(second, 1'b0), "COMMIT cleared at the capture edge");

    // A field written at the capture edge is not in the set taken
    third = second;
    third.threshold = ~second.threshold;
    apb_write(12'h004, ctrl_word(second, 1'b1));
    pulse_config_request();
    wait_edge_before_capture();
    apb_transfer(1'b1, 12'h008, {16'd0, third.threshold}, data, error, 1'b1);
    wait_idle();
    check(pending_config == second, "field written at the capture edge was taken");
    request_and_wait();
    check(pending_config == third, "field written at the capture edge not taken by the next handshake");

    // COMMIT cleared one edge after the capture: the committed set is taken
    second = random_set();
    write_set(second, 1'b1);
    pulse_config_request();
    wait_phase(5);
    apb_transfer(1'b1, 12'h004, ctrl_word(second, 1'b0), data, error);
    wait_idle();
    check(pending_config == second, "COMMIT cleared after the capture: set not taken");
    apb_write(12'h004, ctrl_word(second, 1'b1));

    // Accesses while the core is in reset, and the reset-exit handshake
    first = random_set();
    rst_core_n = 1'b0;
    write_set(first, 1'b1);
    expect_registers(first, 1'b1, "written while the core is in reset");
    check(pending_config == CONFIG_DEFAULT, "pending set not default in core reset");
    rst_core_n = 1'b1;
    wait_idle();
    check(pending_config == first, "reset exit did not load the committed set");

    // APB reset alone keeps the core's set
    apb_reset(50ns);
    wait_idle();
    check(pending_config == first, "APB reset changed the pending set");
    request_and_wait();
    check(pending_config == first, "handshake after APB reset took a set");
  endtask

  // Core reset at each phase of a configuration and of a status handshake
  task automatic test_core_reset();
    ric_config_t old_set;
    ric_config_t new_set;
    logic [15:0] count;
    $display("test core_reset");
    for (int kind = 0; kind < 4; kind++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        old_set = random_set();
        write_set(old_set, 1'b1);
        request_and_wait();
        close_chirp();
        wait_idle();
        read_status_count(count);
        apb_write(12'h020, 32'h0000_0003);
        new_set = random_set();
        write_set(new_set, 1'b1);
        keep_edges_apart();
        note_start();
        if (kind % 2 == 0) begin
          pulse_config_request();
        end else begin
          close_chirp();
        end
        wait_phase(phase);
        note_progress();
        $display("core reset, kind %0d phase %0d, at %0t", kind, phase, $realtime);
        core_reset(kind < 2 ? 30ns : 2ns);
        wait_idle();

        // The reset-exit handshake loads the committed set whatever the phase
        check(pending_config == new_set, $sformatf("core reset kind %0d phase %0d: pending set", kind, phase));
        expect_registers(new_set, 1'b1, $sformatf("core reset kind %0d phase %0d", kind, phase));

        // The status in flight arrives whole once the APB side has sampled the request, else not at all
        check(phase < 3 || apb_saw_request, $sformatf("core reset phase %0d: APB side had not seen the request", phase));
        if (kind % 2 == 1 && apb_saw_request) begin
          expect_status(count + 1'b1, 1'b1, 1'b0, $sformatf("core reset kind %0d phase %0d", kind, phase));
        end else begin
          expect_status(count, 1'b0, 1'b0, $sformatf("core reset kind %0d phase %0d", kind, phase));
        end
        apb_write(12'h020, 32'h0000_0003);

        // The handshake works afterwards, with the chirp count restarted
        close_chirp();
        wait_idle();
        expect_status(16'd1, 1'b1, 1'b0, $sformatf("after core reset kind %0d phase %0d", kind, phase));
        apb_write(12'h020, 32'h0000_0003);
      end
    end
  endtask

  // APB reset at each phase of a configuration and of a status handshake
  task automatic test_apb_reset();
    ric_config_t old_set;
    ric_config_t new_set;
    ric_config_t last_set;
    logic [15:0] count;
    $display("test apb_reset");
    for (int kind = 0; kind < 2; kind++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        old_set = random_set();
        write_set(old_set, 1'b1);
        request_and_wait();
        check(pending_config == old_set, "APB reset: set before the case");
        read_status_count(count);
        new_set = random_set();
        write_set(new_set, 1'b1);
        keep_edges_apart();
        note_start();
        if (kind == 0) begin
          pulse_config_request();
        end else begin
          close_chirp();
        end
        wait_phase(phase);
        note_progress();
        $display("APB reset, kind %0d phase %0d, at %0t", kind, phase, $realtime);
        apb_reset(50ns);
        wait_idle();

        // The set taken before the reset stays, and nothing is taken after it
        check((phase >= 7) == core_saw_acknowledge, $sformatf("APB reset phase %0d: acknowledge seen %0b", phase, core_saw_acknowledge));
        if (kind == 0 && core_saw_acknowledge) begin
          check(pending_config == new_set, $sformatf("APB reset kind %0d phase %0d: new set not kept", kind, phase));
        end else begin
          check(pending_config == old_set, $sformatf("APB reset kind %0d phase %0d: old set not kept", kind, phase));
        end
        expect_registers(CONFIG_DEFAULT, 1'b0, $sformatf("APB reset kind %0d phase %0d", kind, phase));

        // A status that the core had not seen acknowledged is taken again after the reset
        if (kind == 1 && !core_saw_acknowledge) begin
          expect_status(count + 1'b1, 1'b1, 1'b0, $sformatf("APB reset kind %0d phase %0d", kind, phase));
        end else begin
          expect_status(16'd0, 1'b0, 1'b0, $sformatf("APB reset kind %0d phase %0d", kind, phase));
        end
        apb_write(12'h020, 32'h0000_0003);

        // The handshake works afterwards
        last_set = pending_config;
        request_and_wait();
        check(pending_config == last_set, "handshake after APB reset took an uncommitted set");
        new_set = random_set();
        write_set(new_set, 1'b1);
        request_and_wait();
        check(pending_config == new_set, $sformatf("after APB reset kind %0d phase %0d: set not taken", kind, phase));
      end
    end
  endtask

  // Resets of random width at random times during random handshakes
  task automatic test_random();
    ric_config_t old_set;
    ric_config_t new_set;
    logic [15:0] count;
    logic [15:0] seen;
    logic [15:0] closed_count;
    logic [31:0] data;
    int which;
    $display("test random");
    for (int trial = 0; trial < 60; trial++) begin
      old_set = random_set();
      write_set(old_set, 1'b1);
      request_and_wait();
      read_status_count(count);
      new_set = random_set();
      write_set(new_set, 1'b1);
      closed_count = count;
      if ($urandom_range(1)) begin
        pulse_config_request();
      end else begin
        close_chirp();
        closed_count = chirp_count;
      end
      #($urandom_range(400) * 1ns);
      which = $urandom_range(2);
      fork
        if (which != 1) core_reset($urandom_range(60, 2) * 1ns);
        if (which != 0) begin
          #($urandom_range(30) * 1ns);
          apb_reset($urandom_range(60, 2) * 1ns);
        end
      join
      wait_idle();
      if (which == 0) begin
        check(pending_config == new_set, $sformatf("random %0d: core reset, pending set", trial));
      end else if (which == 2) begin
        check(pending_config == CONFIG_DEFAULT, $sformatf("random %0d: both resets, pending set", trial));
      end else begin
        check(pending_config == old_set || pending_config == new_set,
              $sformatf("random %0d: APB reset, pending set mixed", trial));
      end
      read_status_count(seen);
      if (seen != 0) begin
        apb_read(12'h020, data);
        expect_status(seen, data[1], 1'b0, $sformatf("random %0d: status consistent", trial));
      end
      check(seen == 0 || seen == count || seen == closed_count, $sformatf("random %0d: count %0d", trial, seen));
      apb_write(12'h020, 32'h0000_0003);
      new_set = random_set();
      write_set(new_set, 1'b1);
      request_and_wait();
      check(pending_config == new_set, $sformatf("random %0d: handshake after reset", trial));
    end
  endtask

  // Reset release at the second edge, the bypass, and pready after presetn
  task automatic test_resets();
    int edges;
    logic [31:0] data;
    $display("test resets");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #20ns;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    edges = 0;
    while (!core_reset_n) begin
      @(posedge clk_core);
      edges++;
      #0.1ns;
    end
    check(edges == 2, $sformatf("core reset released at edge %0d after rst_core_n", edges));

    test_mode = 1'b1;
    #1ns;
    rst_core_n = 1'b0;
    #1ns;
    check(!core_reset_n, "test_mode: reset not passed through");
    rst_core_n = 1'b1;
    #1ns;
    check(core_reset_n, "test_mode: release not passed through");
    test_mode = 1'b0;

    // A transfer started in the first cycle after presetn rises waits for pready
    @(negedge pclk);
    presetn = 1'b0;
    #45ns;
    @(negedge pclk);
    presetn = 1'b1;
    apb_read(12'h000, data);
    check(data == 32'h5249_4301, "first access after presetn");
    wait_idle();

    // pready rises at the third rising edge at which presetn is sampled high
    @(negedge pclk);
    presetn = 1'b0;
    #45ns;
    @(negedge pclk);
    presetn = 1'b1;
    edges = 0;
    while (!apb_pready) begin
      @(posedge pclk);
      edges++;
      #0.1ns;
    end
    check(edges == 3, $sformatf("pready rose at edge %0d after presetn", edges));

    // The reset-exit handshake requests in cycle 33 and loads the committed set soon after
    apb_write(12'h004, 32'h0000_0002);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #20ns;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    while (!core_reset_n) begin
      @(posedge clk_core);
      #0.1ns;
    end
    edges = 0;
    while (!u_sync.request) begin
      @(posedge clk_core);
      #0.1ns;
      edges++;
    end
    check(edges == 33, $sformatf("reset-exit request in cycle %0d", edges));
    while (!(u_sync.finish && u_sync.request_config)) begin
      @(posedge clk_core);
      #0.1ns;
      edges++;
    end
    $display("reset exit: pending set loaded at the end of cycle %0d", edges);
    apb_write(12'h004, 32'h0000_000C);
    wait_idle();
  endtask

  // Clock gates: open for one edge by enable, always open by scan_en
  int gated_edges = 0;
  always @(posedge u_regs.clk_threshold) gated_edges++;

  task automatic test_clock_gate();
    int edges_before;
    $display("test clock_gate");
    edges_before = gated_edges;
    apb_write(12'h008, 32'h0000_1234);
    check(gated_edges == edges_before + 1, $sformatf("THRESHOLD clock: %0d edges for one write", gated_edges - edges_before));
    edges_before = gated_edges;
    repeat (5) @(posedge pclk);
    check(gated_edges == edges_before, "THRESHOLD clock runs without a write");
    @(negedge pclk);
    scan_en = 1'b1;
    edges_before = gated_edges;
    repeat (5) @(posedge pclk);
    #1ns;
    check(gated_edges == edges_before + 5, "scan_en does not open the gate");
    @(negedge pclk);
    scan_en = 1'b0;
    apb_reset(50ns);
  endtask

  // SATURATION REQUEST
  task automatic pulse_saturation();
    @(posedge clk_core);
    #0.5ns;
    saturation_event = 1'b1;
    @(posedge clk_core);
    #0.5ns;
    saturation_event = 1'b0;
  endtask

  function automatic bit saturated_flag();
    return u_regs.out_saturated;
  endfunction

  task automatic test_saturation();
    logic [15:0] count;
    logic [31:0] data;
    logic error;
    int loads_before;
    $display("test saturation");
    wait_idle();
    close_chirp();
    wait_idle();
    read_status_count(count);
    apb_write(12'h020, 32'h0000_0003);

    // A clipped beat alone runs a handshake that sets the flag and leaves the chirp status alone
    loads_before = loads;
    pulse_saturation();
    wait_idle();
    check(loads == loads_before + 1, $sformatf("clipped beat alone: %0d handshakes", loads - loads_before));
    expect_status(count, 1'b0, 1'b0, "clipped beat alone", 1'b1);

    // Sticky through a handshake without the mark, and cleared only by a one in bit 2
    request_and_wait();
    expect_status(count, 1'b0, 1'b0, "sticky through a configuration handshake", 1'b1);
    apb_write(12'h020, 32'h0000_0003);
    expect_status(count, 1'b0, 1'b0, "write of bits 0 and 1", 1'b1);
    apb_write(12'h020, 32'h0000_0004);
    expect_status(count, 1'b0, 1'b0, "write of bit 2");

    // A clear at the edge at which a marked handshake captures leaves the flag set
    pulse_saturation();
    wait_edge_before_capture();
    apb_transfer(1'b1, 12'h020, 32'h0000_0004, data, error, 1'b1);
    wait_idle();
    expect_status(count, 1'b0, 1'b0, "clear at the capture edge", 1'b1);
    apb_write(12'h020, 32'h0000_0004);

    // A clear that completes while a marked handshake is in flight is undone by its capture. The clipped beat
    // comes two core cycles after the write starts, so the write completes before the capture edge.
    loads_before = loads;
    fork
      apb_write(12'h020, 32'h0000_0004);
      begin
        @(posedge clk_core);
        pulse_saturation();
      end
    join
    check(loads == loads_before && !saturated_flag(), "clear before the capture did not act");
    wait_idle();
    expect_status(count, 1'b0, 1'b0, "clear during the handshake", 1'b1);
    apb_write(12'h020, 32'h0000_0004);

    // A clipped beat in the start cycle of a status handshake is carried by it
    loads_before = loads;
    close_chirp();
    while (!u_sync.start) begin
      @(posedge clk_core);
      #0.5ns;
    end
    saturation_event = 1'b1;
    @(posedge clk_core);
    #0.5ns;
    saturation_event = 1'b0;
    wait_idle();
    check(loads == loads_before + 1, $sformatf("clipped beat in the start cycle: %0d handshakes", loads - loads_before));
    expect_status(count + 1'b1, 1'b1, 1'b0, "clipped beat in the start cycle", 1'b1);
    apb_write(12'h020, 32'h0000_0007);

    // A clipped beat one cycle after the start waits for the next handshake
    loads_before = loads;
    close_chirp();
    while (!u_sync.start) begin
      @(posedge clk_core);
      #0.5ns;
    end
    @(posedge clk_core);
    #0.5ns;
    saturation_event = 1'b1;
    @(posedge clk_core);
    #0.5ns;
    saturation_event = 1'b0;
    while (loads == loads_before) begin
      @(posedge pclk);
    end
    #1ns;
    check(!saturated_flag(), "clipped beat after the start was carried by the running handshake");
    wait_idle();
    check(loads == loads_before + 2, $sformatf("clipped beat after the start: %0d handshakes", loads - loads_before));
    expect_status(count + 16'd2, 1'b1, 1'b0, "clipped beat after the start", 1'b1);
    apb_write(12'h020, 32'h0000_0007);

    // Clipped beats that wait together are served once
    loads_before = loads;
    keep_edges_apart();
    pulse_config_request();
    wait_phase(2);
    pulse_saturation();
    pulse_saturation();
    close_chirp();
    wait_idle();
    check(loads == loads_before + 2, $sformatf("requests behind a running handshake: %0d handshakes", loads - loads_before));
    expect_status(count + 16'd3, 1'b1, 1'b0, "requests behind a running handshake", 1'b1);
    apb_write(12'h020, 32'h0000_0007);

    // A core reset drops a saturation request that has not started
    keep_edges_apart();
    pulse_config_request();
    wait_phase(2);
    pulse_saturation();
    core_reset(30ns);
    wait_idle();
    expect_status(count + 16'd3, 1'b0, 1'b0, "core reset with a waiting saturation request");
    check(!u_sync.saturation_wanted, "saturation request survived the core reset");

    // An APB reset clears the flag
    pulse_saturation();
    wait_idle();
    check(saturated_flag(), "flag not set before the APB reset");
    apb_reset(50ns);
    wait_idle();
    expect_status(16'd0, 1'b0, 1'b0, "after the APB reset");
  endtask

  // WORST CASES
  // Each trial moves pclk by a fraction of its period while the handshake is idle. The end of the last
  // handshake ties the next request to the pclk phase, so each request also waits a few more core cycles,
  // which makes the requests of a run meet every phase. The worst time of each bound must reach it within
  // one core period.
  task automatic shift_pclk(input real delay_ns);
    wait_idle();
    pclk_delay_ns = delay_ns;
    @(posedge pclk);
    @(posedge pclk);
    wait_idle();
  endtask

  task automatic idle_and_wait(input int cycles);
    wait_idle();
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic report_time(input string name, input real seen, input real bound, input bit reached_above);
    $display("bound %s: %.2f ns seen, %.2f ns stated", name, seen, bound);
    // Bounds are given to 10 ps, so a time equal to one can differ from it by rounding alone
    check(seen < bound + 0.005, $sformatf("%s: %.2f ns exceeds the bound of %.2f ns", name, seen, bound));
    if (reached_above) begin
      check(seen > bound - core_period_ns,
            $sformatf("%s: %.2f ns is not within one core period of the bound of %.2f ns", name, seen, bound));
    end
  endtask

  task automatic report_cycles(input string name, input int seen, input int bound);
    $display("bound %s: %0d cycles seen, %0d cycles stated", name, seen, bound);
    check(seen <= bound, $sformatf("%s: %0d cycles exceed the bound of %0d", name, seen, bound));
    check(seen == bound, $sformatf("%s: %0d cycles do not reach the bound of %0d", name, seen, bound));
  endtask

  task automatic test_bounds();
    localparam int TRIALS = 400;
    realtime origin;
    realtime start;
    real capture_min;
    real capture_max;
    real saturation_idle;
    real saturation_behind;
    real overflow_idle;
    real overflow_behind;
    int load_idle;
    int whole;
    int load_behind;
    int reset_load;
    $display("test bounds");
    capture_min = 1.0e9;
    capture_max = 0.0;
    saturation_idle = 0.0;
    saturation_behind = 0.0;
    overflow_idle = 0.0;
    overflow_behind = 0.0;
    load_idle = 0;
    whole = 0;
    load_behind = 0;
    reset_load = 0;
    write_set(random_set(), 1'b1);
    for (int trial = 0; trial < TRIALS; trial++) begin
      shift_pclk(0.618034 * core_period_ns / 5.0);

      // Configuration request with the handshake idle
      apb_write(12'h020, 32'h0000_0007);
      idle_and_wait(trial % 4);
      @(posedge clk_core);
      origin = $realtime;
      #0.5ns;
      config_request = 1'b1;
      @(posedge clk_core);
      #0.5ns;
      config_request = 1'b0;
      wait_idle();
      capture_min = (capture_time - origin < capture_min) ? capture_time - origin : capture_min;
      capture_max = (capture_time - origin > capture_max) ? capture_time - origin : capture_max;
      load_idle = (cycles_since(origin, load_time) > load_idle) ? cycles_since(origin, load_time) : load_idle;
      start = start_time;
      whole = (cycles_since(start, idle_time) > whole) ? cycles_since(start, idle_time) : whole;

      // Configuration request and clipped beat in the cycle after a status handshake starts
      idle_and_wait((trial / 4) % 4);
      close_chirp();
      begin
        int starts_before;
        starts_before = starts;
        while (starts == starts_before) begin
          @(posedge clk_core);
          #0.1ns;
        end
      end
      origin = start_time;
      #0.4ns;
      config_request = 1'b1;
      saturation_event = 1'b1;
      @(posedge clk_core);
      #0.5ns;
      config_request = 1'b0;
      saturation_event = 1'b0;
      wait_idle();
      load_behind = (cycles_since(origin, load_time) > load_behind) ? cycles_since(origin, load_time) : load_behind;
      if (saturation_time - origin - core_period_ns > saturation_behind) begin
        saturation_behind = saturation_time - origin - core_period_ns;
      end
      check(saturated_flag(), "clipped beat behind a running handshake did not set the flag");

      // Clipped beat with the handshake idle
      apb_write(12'h020, 32'h0000_0004);
      idle_and_wait((trial / 2) % 4);
      @(posedge clk_core);
      #0.5ns;
      saturation_event = 1'b1;
      @(posedge clk_core);
      origin = $realtime;
      #0.5ns;
      saturation_event = 1'b0;
      wait_idle();
      saturation_idle = (saturation_time - origin > saturation_idle) ? saturation_time - origin : saturation_idle;
      check(saturated_flag(), "clipped beat alone did not set the flag");
      apb_write(12'h020, 32'h0000_0004);

      // Dropped beat with the handshake idle, timed from the edge that sets the core's sticky bit
      idle_and_wait((trial / 5) % 4);
      @(posedge clk_core);
      #0.5ns;
      overflow_event = 1'b1;
      @(posedge clk_core);
      origin = $realtime;
      #0.5ns;
      overflow_event = 1'b0;
      wait_idle();
      overflow_idle = (overflow_time - origin > overflow_idle) ? overflow_time - origin : overflow_idle;
      check(u_regs.beat_overflow && overflow_time > origin, "dropped beat alone did not set the flag");
      apb_write(12'h020, 32'h0000_0001);

      // Dropped beat in the cycle after a status handshake starts
      idle_and_wait((trial / 6) % 4);
      close_chirp();
      begin
        int starts_before;
        starts_before = starts;
        while (starts == starts_before) begin
          @(posedge clk_core);
          #0.1ns;
        end
      end
      origin = start_time;
      #0.4ns;
      overflow_event = 1'b1;
      @(posedge clk_core);
      #0.5ns;
      overflow_event = 1'b0;
      wait_idle();
      if (overflow_time - origin - core_period_ns > overflow_behind) begin
        overflow_behind = overflow_time - origin - core_period_ns;
      end
      check(u_regs.beat_overflow && overflow_time > origin + core_period_ns,
            "dropped beat behind a running handshake did not set the flag");
      apb_write(12'h020, 32'h0000_0003);

      // Reset exit
      idle_and_wait((trial / 3) % 4);
      core_reset(30ns);
      wait_idle();
      reset_load = (cycles_since(release_time, load_time) > reset_load) ? cycles_since(release_time, load_time)
                                                                         : reset_load;
    end
    report_time("capture, handshake idle, latest", capture_max, bound_capture_max_ns, 1'b1);
    $display("bound capture, handshake idle, earliest: %.2f ns seen, later than %.2f ns stated", capture_min,
             bound_capture_min_ns);
    check(capture_min > bound_capture_min_ns && capture_min < bound_capture_min_ns + core_period_ns,
          $sformatf("earliest capture %.2f ns, expected within one core period after %.2f ns", capture_min,
                    bound_capture_min_ns));
    report_cycles("pending set loaded, handshake idle", load_idle, bound_load_idle);
    report_cycles("whole handshake", whole, bound_whole);
    report_cycles("pending set loaded, behind a running handshake", load_behind, bound_load_behind);
    report_cycles("pending set loaded at reset exit", reset_load, bound_reset_load);
    report_time("saturation flag, handshake idle", saturation_idle, bound_saturation_idle_ns, 1'b1);
    report_time("saturation flag, behind a running handshake", saturation_behind, bound_saturation_behind_ns, 1'b1);
    report_time("overflow flag, handshake idle", overflow_idle, bound_overflow_idle_ns, 1'b1);
    report_time("overflow flag, behind a running handshake", overflow_behind, bound_overflow_behind_ns, 1'b1);
  endtask

  // MEMORY TEST TIME
  // From the pclk edge of the starting write to the pclk edge at which busy falls, and the cycles for which the
  // pipeline is held, at phases spread over a core period.
  task automatic test_memtest();
    localparam int TRIALS = 24;
    real busy_min;
    real busy_max;
    int hold_min;
    int hold_max;
    $display("test memtest");
    busy_min = 1.0e9;
    busy_max = 0.0;
    hold_min = 1000000;
    hold_max = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      int hold;
      shift_pclk(0.618034 * core_period_ns);
      apb_write(12'h030, 32'h0000_1F01);
      while (u_regs.test_busy) begin
        @(posedge pclk);
      end
      #1ns;
      expect_read(12'h034, 32'h0000_1F02, "memory test result");
      busy_min = (memory_idle_time - memory_start_time < busy_min) ? memory_idle_time - memory_start_time : busy_min;
      busy_max = (memory_idle_time - memory_start_time > busy_max) ? memory_idle_time - memory_start_time : busy_max;
      hold = cycles_since(hold_rise_time, hold_fall_time);
      hold_min = (hold < hold_min) ? hold : hold_min;
      hold_max = (hold > hold_max) ? hold : hold_max;
      wait_idle();
    end
    report_cycles("memory test hold", hold_max, bound_memory_hold);
    check(hold_min == hold_max, $sformatf("memory test hold varies from %0d to %0d cycles", hold_min, hold_max));
    report_time("memory test busy, latest", busy_max, bound_memory_busy_max_ns, 1'b1);
    $display("bound memory test busy, earliest: %.2f ns seen, %.2f ns stated", busy_min, bound_memory_busy_min_ns);
    check(busy_min > bound_memory_busy_min_ns - 0.005 && busy_min < bound_memory_busy_min_ns + core_period_ns,
          $sformatf("earliest memory test busy %.2f ns, expected within one core period from %.2f ns", busy_min,
                    bound_memory_busy_min_ns));
  endtask

  // CORE RESET AROUND DONE
  // The result registers of the controller are stable whenever the APB side may load them, and a core reset
  // returns done to low. So whenever a core reset falls near the edge at which the controller raises done,
  // the APB side holds either the whole result or the aborted answer once busy reads 0. The reset is swept
  // from four core cycles before that edge to eight after, in steps of an eighth of a core period, at each of
  // three widths, and both registers are read twice.
  task automatic test_memtest_reset();
    localparam int STEPS_BEFORE = 32;
    localparam int STEPS_AFTER = 64;
    localparam int BUSY_LIMIT_CYCLES = 3000;
    logic [31:0] whole_status;
    logic [31:0] aborted_status;
    realtime widths [3];
    int wholes;
    int aborts;
    $display("test memtest_reset");
    whole_status = 32'h0000_1E02;
    aborted_status = 32'h0000_0006;
    widths = '{2.0, 8 * core_period_ns, 16 * core_period_ns};
    wholes = 0;
    aborts = 0;
    foreach (widths[w]) begin
      shift_pclk(0.618034 * core_period_ns);
      for (int step = -STEPS_BEFORE; step <= STEPS_AFTER; step++) begin
        realtime hold_edge;
        realtime period;
        realtime done_time;
        realtime reset_time;
        logic [31:0] status;
        logic [31:0] result;
        logic [31:0] status_again;
        logic [31:0] result_again;
        int cycles;
        string what;

        // Edge times fall on whole picoseconds, so the period is taken from the clock itself
        apb_write(12'h030, 32'h0000_1E01);
        @(posedge test_hold);
        hold_edge = $realtime;
        @(posedge clk_core);
        period = $realtime - hold_edge;
        done_time = hold_edge + bound_memory_hold * period;
        reset_time = done_time + step * period / 8.0;
        #(reset_time - $realtime);
        what = $sformatf("core reset of %.2f ns, %.3f core cycles after done rises", widths[w], step / 8.0);
        core_reset(widths[w]);
        if (step > 0) begin
          check(done_rise_time > done_time - 0.01 && done_rise_time < done_time + 0.01,
                $sformatf("%s: done rose at %.3f ns, expected at %.3f ns", what, done_rise_time, done_time));
        end

        cycles = 0;
        while (u_regs.test_busy && cycles < BUSY_LIMIT_CYCLES) begin
          @(posedge clk_core);
          cycles++;
        end
        check(!u_regs.test_busy, $sformatf("%s: busy still 1 after %0d core cycles", what, cycles));
        apb_read(12'h034, status);
        apb_read(12'h038, result);
        apb_read(12'h034, status_again);
        apb_read(12'h038, result_again);
        check((status == whole_status || status == aborted_status) && result == 32'h0,
              $sformatf("%s: MTEST_STATUS 0x%08h MTEST_RESULT 0x%08h, expected 0x%08h or 0x%08h with MTEST_RESULT 0",
                        what, status, result, whole_status, aborted_status));
        check(status_again == status && result_again == result,
              $sformatf("%s: MTEST_STATUS 0x%08h MTEST_RESULT 0x%08h read again as 0x%08h 0x%08h", what, status,
                        result, status_again, result_again));
        wholes += status == whole_status;
        aborts += status == aborted_status;
        wait_idle();
      end
    end
    $display("memtest_reset: %0d whole results and %0d aborted answers in %0d resets", wholes, aborts,
             3 * (STEPS_BEFORE + STEPS_AFTER + 1));
  endtask

  // RESET GUARD
  // Core resets of 2 ns just after the APB side has taken the request into its first synchronizer stage,
  // the case that keeps the APB side busy longest without an acknowledge that the core would see.
  task automatic test_guard();
    localparam int TRIALS = 64;
    real margin;
    margin = 1.0e9;
    $display("test guard");
    for (int trial = 0; trial < TRIALS; trial++) begin
      int starts_before;
      shift_pclk(core_period_ns / 32.0);
      pulse_config_request();
      wait_phase(3);
      core_reset(2ns);
      starts_before = starts;
      while (starts == starts_before) begin
        @(posedge clk_core);
        #0.1ns;
      end
      if (start_time - (apb_busy_time - 0.01 + pclk_period_ns) < margin) begin
        margin = start_time - (apb_busy_time - 0.01 + pclk_period_ns);
      end
      wait_idle();
    end
    $display("guard: the first start after a core reset came at least %.2f ns after the APB side was idle", margin);
  endtask

  // RUN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end

    // Flops behind closed clock gates reset only on an edge of the reset
    #1ns;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #100ns;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    wait_idle();
    repeat (2) @(posedge pclk);
    check(!$isunknown({apb_prdata, apb_pready, apb_pslverr, pending_config, status_taken, status_load, config_set, config_commit,
                       status_saturated}),
          "unknown control output after reset");
    if (test == "all" || test == "registers") test_registers();
    if (test == "all" || test == "resets") test_resets();
    if (test == "all" || test == "clock_gate") test_clock_gate();
    if (test == "all" || test == "status") test_status();
    if (test == "all" || test == "commit") test_commit();
    if (test == "all" || test == "core_reset") test_core_reset();
    if (test == "all" || test == "apb_reset") test_apb_reset();
    if (test == "all" || test == "random") test_random();
    if (test == "all" || test == "saturation") test_saturation();
    if (test == "all" || test == "bounds" || test == "worst") test_bounds();
    if (test == "all" || test == "memtest" || test == "worst") test_memtest();
    if (test == "memtest_reset") test_memtest_reset();
    if (test == "guard") test_guard();
    check(bounds_given, "the bounds of the run were not given (+bound_* from handshake_bounds.py)");
    $display("handshake latency: pending set at most %0d core cycles after config_request", latency_max);
    if (errors == 0 && checks > 0) begin
      $display("TEST PASS %s (%0d checks)", test, checks);
    end else begin
      $display("TEST FAIL %s (%0d of %0d checks missed)", test, errors, checks);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule

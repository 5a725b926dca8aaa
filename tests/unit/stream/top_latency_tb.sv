// Top-level check that every accepted beat leaves exactly 1024 cycles later with its own flags.
`timescale 1ns/1ps

module top_latency_tb;

  localparam realtime CORE_HALF = 3.57ns;
  localparam realtime PCLK_HALF = 10.0ns;
  localparam int LATENCY = 1024;

  // CLOCKS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(PCLK_HALF) pclk = ~pclk;

  // DEVICE
  logic        rst_core_n = 1'b0;
  logic        presetn = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  sunbird_ric dut (
    .clk_core      (clk_core),
    .pclk          (pclk),
    .rst_core_n    (rst_core_n),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // A second instance whose activity gates are held open must give the same output in every cycle. Its
  // load-enable gates (register file, transfer and pending registers, track histories) work as in the
  // design: holding those open would load them in every cycle and change what they hold, so scan_en,
  // which opens every gate, is not used here.
  logic        open_tvalid;
  logic [31:0] open_tdata;
  logic        open_tlast;
  logic [31:0] open_prdata;
  logic        open_pready;
  logic        open_pslverr;
  logic [7:0]  open_scan_out;

  sunbird_ric dut_open (
    .clk_core      (clk_core),
    .pclk          (pclk),
    .rst_core_n    (rst_core_n),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (open_tvalid),
    .m_axis_tdata  (open_tdata),
    .m_axis_tlast  (open_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (open_prdata),
    .apb_pready    (open_pready),
    .apb_pslverr   (open_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (open_scan_out)
  );

  initial begin
    force dut_open.u_window.u_clock_gate.enable = 1'b1;
    force dut_open.u_ridge_detect.u_clock_gate.enable = 1'b1;
    force dut_open.u_ridge_tracker.u_clock_gate.enable = 1'b1;
    force dut_open.u_spectrogram.u_clock_gate.enable = 1'b1;
    force dut_open.u_overlap_add.u_clock_gate.enable = 1'b1;
    force dut_open.u_subtract.u_clock_gate.enable = 1'b1;
    force dut_open.u_fft_engine.u_gate_stage1.u_clock_gate.enable = 1'b1;
    force dut_open.u_fft_engine.u_gate_stage2.u_clock_gate.enable = 1'b1;
    force dut_open.u_fft_engine.u_gate_multiplier1.u_clock_gate.enable = 1'b1;
    force dut_open.u_fft_engine.u_gate_stage3.u_clock_gate.enable = 1'b1;
    force dut_open.u_fft_engine.u_gate_stage4.u_clock_gate.enable = 1'b1;
    force dut_open.u_fft_engine.u_gate_multiplier2.u_clock_gate.enable = 1'b1;
    force dut_open.u_fft_engine.u_gate_stage5.u_clock_gate.enable = 1'b1;
    force dut_open.u_fft_engine.u_gate_stage6.u_clock_gate.enable = 1'b1;
    force dut_open.u_fft_engine.u_gate_result.u_clock_gate.enable = 1'b1;
  end

  // ACTIVITY GATES OF THE DESIGN
  // Each must close and open again during the run, or the comparison says nothing about it.
  localparam int GATES = 15;
  localparam string GATE_NAME [GATES] = '{"window", "detector", "tracker", "spectrogram", "overlap-add",
                                          "subtractor", "engine stage 1", "engine stage 2",
                                          "engine multiplier 1", "engine stage 3", "engine stage 4",
                                          "engine multiplier 2", "engine stage 5", "engine stage 6",
                                          "engine result"};
  logic [GATES-1:0] gate_open;
  logic [GATES-1:0] gate_open_before = '1;
  int gate_closed [GATES];
  int gate_reopened [GATES];

  assign gate_open = {dut.u_fft_engine.u_gate_result.u_clock_gate.enable,
                      dut.u_fft_engine.u_gate_stage6.u_clock_gate.enable,
                      dut.u_fft_engine.u_gate_stage5.u_clock_gate.enable,
                      dut.u_fft_engine.u_gate_multiplier2.u_clock_gate.enable,
                      dut.u_fft_engine.u_gate_stage4.u_clock_gate.enable,
                      dut.u_fft_engine.u_gate_stage3.u_clock_gate.enable,
                      dut.u_fft_engine.u_gate_multiplier1.u_clock_gate.enable,
                      dut.u_fft_engine.u_gate_stage2.u_clock_gate.enable,
                      dut.u_fft_engine.u_gate_stage1.u_clock_gate.enable,
                      dut.u_subtract.u_clock_gate.enable, dut.u_overlap_add.u_clock_gate.enable,
                      dut.u_spectrogram.u_clock_gate.enable,
                      dut.u_ridge_tracker.u_clock_gate.enable, dut.u_ridge_detect.u_clock_gate.enable,
                      dut.u_window.u_clock_gate.enable};

  always @(posedge clk_core) begin
    if (cycle >= 0) begin
      for (int g = 0; g < GATES; g++) begin
        if (!gate_open[g]) begin
          gate_closed[g]++;
        end else if (!gate_open_before[g]) begin
          gate_reopened[g]++;
        end
      end
    end
    gate_open_before = gate_open;
  end

  int gating_errors = 0;

  always @(negedge clk_core) begin
    if ({open_tvalid, open_tlast, open_tdata} != {m_axis_tvalid, m_axis_tlast, m_axis_tdata}) begin
      gating_errors++;
      if (gating_errors < 5) begin
        $display("GATING cycle %0d: gated %0d %08x, open %0d %08x", cycle, m_axis_tvalid, m_axis_tdata,
                 open_tvalid, open_tdata);
      end
    end
  end

  // The engine output is compared too, since bypass hides it from the stream output.
  int engine_errors = 0;

  always @(negedge clk_core) begin
    if ({dut.out_start, dut.out_inverse, dut.out_index, dut.out_re, dut.out_im}
        !== {dut_open.out_start, dut_open.out_inverse, dut_open.out_index, dut_open.out_re, dut_open.out_im}) begin
      engine_errors++;
      if (engine_errors < 5) begin
        $display("ENGINE cycle %0d: gated index %0d %04x %04x, open index %0d %04x %04x", cycle, dut.out_index,
                 dut.out_re, dut.out_im, dut_open.out_index, dut_open.out_re, dut_open.out_im);
      end
    end
  end

  // CYCLE COUNT
  // Cycle 0 begins at the second rising edge at which rst_core_n is sampled high.
  int high_edges = 0;
  int cycle = -1000;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      high_edges = 0;
    end else begin
      high_edges++;
    end
    cycle = rst_core_n ? high_edges - 2 : -1000;
  end

  // EXPECTED OUTPUT
  // Indexed by output cycle: {valid, last, tdata}. With every bin passing, the reconstruction
  // returns the raw sample and the output is a small residual instead.
  logic [33:0] expected [int];
  int sample_of [int];
  logic residual = 1'b0;
  int residual_limit = 64;
  int residual_worst = 0;
  int errors = 0;
  int checked = 0;
  int dropped = 0;
  int last_slot = -1;

  function automatic logic [31:0] raw16(logic [31:0] tdata);
    return {tdata[27:16], 4'd0, tdata[11:0], 4'd0};
  endfunction

  function automatic int max_magnitude(int worst, logic [31:0] tdata);
    int re;
    int im;
    re = int'($signed(tdata[15:0]));
    im = int'($signed(tdata[31:16]));
    if (re < 0) re = -re;
    if (im < 0) im = -im;
    if (re > worst) worst = re;
    if (im > worst) worst = im;
    return worst;
  endfunction

  task automatic present(input logic [31:0] tdata, input logic tlast);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = tdata;
    s_axis_tlast = tlast;
    if (cycle >= 0) begin
      if ((cycle / 4) == last_slot) begin
        dropped++;
      end else begin
        last_slot = cycle / 4;
        expected[cycle + LATENCY] = {1'b1, tlast, raw16(tdata)};
        sample_of[cycle + LATENCY] = cycle / 4 + 1;
      end
    end
  endtask

  task automatic idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = $urandom;
    s_axis_tlast = $urandom_range(0, 1);
  endtask

  // OUTPUT CHECK
  always @(negedge clk_core) begin
    if (cycle >= 0) begin
      if (expected.exists(cycle)) begin
        checked++;
        if (residual) begin
          if (m_axis_tvalid && (m_axis_tlast == expected[cycle][32]) && (sample_of[cycle] >= 32)) begin
            residual_worst = max_magnitude(residual_worst, m_axis_tdata);
            if (residual_worst > residual_limit) begin
              errors++;
              if (errors < 10) begin
                $display("RESIDUAL cycle %0d: data %08x from %08x", cycle, m_axis_tdata, expected[cycle][31:0]);
              end
            end
          end else if (!m_axis_tvalid || (m_axis_tlast != expected[cycle][32])) begin
            errors++;
          end
        end else if (!m_axis_tvalid || (m_axis_tlast != expected[cycle][32]) || (m_axis_tdata != expected[cycle][31:0])) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH cycle %0d: valid %0d last %0d data %08x, expected last %0d data %08x",
                     cycle, m_axis_tvalid, m_axis_tlast, m_axis_tdata, expected[cycle][32], expected[cycle][31:0]);
          end
        end
        expected.delete(cycle);
      end else if (m_axis_tvalid) begin
        errors++;
        if (errors < 10) begin
          $display("UNEXPECTED beat in cycle %0d: data %08x", cycle, m_axis_tdata);
        end
      end
    end else if (m_axis_tvalid) begin
      errors++;
      $display("BEAT while the core is in reset");
    end
  end

  // APB WRITE
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (!apb_pready);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // TRAFFIC
  // Beats on random phases with gaps and chirps; full scale for bypass, small amplitude otherwise so
  // that no bin reaches the detection threshold and the estimate stays zero.
  int amplitude = 2047;
  int chirp_left = 0;

  task automatic traffic(input int slots, input int double_percent);
    logic [31:0] tdata;
    int phase;
    int quiet = 0;
    logic sent;

    // Align the loop to the slot grid, so that p is the phase of the beat in its slot
    while ((cycle % 4) != 3) begin
      @(negedge clk_core);
      idle();
    end

    for (int s = 0; s < slots; s++) begin
      phase = $urandom_range(0, 3);
      if (quiet > 0) begin
        // Idle between bursts, so that every clock gate closes and reopens
        quiet--;
        repeat (4) begin
          @(negedge clk_core);
          idle();
        end
        continue;
      end
      sent = 1'b0;
      for (int p = 0; p < 4; p++) begin
        @(negedge clk_core);
        if ((p == phase) && ($urandom_range(0, 99) < 85)) begin
          sent = 1'b1;
          tdata = {4'd0, 12'($signed($urandom_range(0, 2 * amplitude)) - amplitude),
                   4'd0, 12'($signed($urandom_range(0, 2 * amplitude)) - amplitude)};
          if (chirp_left == 0) begin
            chirp_left = $urandom_range(20, 300);
          end
          chirp_left--;
          present(tdata, chirp_left == 0);
          if ((chirp_left == 0) && ($urandom_range(0, 1) == 1)) begin
            quiet = $urandom_range(40, 300);
          end
        end else if (sent && (p == 3) && ($urandom_range(0, 99) < double_percent)) begin
          // A second beat only in a slot that already has one, so that it is always dropped
          present($urandom, 1'b0);
        end else begin
          idle();
        end
      end
    end
    @(negedge clk_core);
    idle();
  endtask

  task automatic drain();
    repeat (LATENCY + 16) @(negedge clk_core);
  endtask

  // RUNS
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "bypass";
    end

    // Assertions wait until the reset has reached every register.
    $assertoff;
    idle();
    repeat (4) @(negedge clk_core);
    $asserton;

    // Beats during the core reset and in cycle -1 must be ignored.
    presetn = 1'b1;
    if (test == "bypass" || test == "reset") begin
      apb_write(12'h004, 32'h3);
    end else if (test == "allpass") begin
      // Two lines pass every bin: centre 0 width 31, and centre -32 width 0.
      residual = 1'b1;
      amplitude = 2000;
      force dut.mask_enable = 4'b0011;
      force dut.mask_centre = {12'd0, 6'd32, 6'd0};
      force dut.mask_width = {10'd0, 5'd0, 5'd31};
      force dut_open.mask_enable = 4'b0011;
      force dut_open.mask_centre = {12'd0, 6'd32, 6'd0};
      force dut_open.mask_width = {10'd0, 5'd0, 5'd31};
    end else begin
      amplitude = 63;
    end
    @(negedge clk_core);
    s_axis_tvalid = 1'b1;
    rst_core_n = 1'b1;
    @(negedge clk_core);
    @(negedge clk_core);
    idle();

    traffic(2500, 4);

    if (test == "reset") begin
      // Core reset in mid-traffic: everything in flight is lost, and nothing leaves until new
      // beats have passed the delay again.
      repeat (300) @(negedge clk_core);
      @(posedge clk_core);
      #1ns;
      rst_core_n = 1'b0;
      expected.delete();
      last_slot = -1;
      s_axis_tvalid = 1'b1;
      repeat (5) @(negedge clk_core);
      rst_core_n = 1'b1;
      @(negedge clk_core);
      @(negedge clk_core);
      idle();
      traffic(1000, 0);
    end

    drain();
    if (expected.size() != 0) begin
      errors++;
      $display("%0d expected beats never left", expected.size());
    end
    $display("checked %0d beats, %0d dropped as second in a slot", checked, dropped);
    if (residual) begin
      $display("largest residual %0d", residual_worst);
    end
    if (gating_errors != 0) begin
      errors++;
      $display("%0d cycles differ from the instance with open activity gates", gating_errors);
    end
    if (engine_errors != 0) begin
      errors++;
      $display("%0d cycles of the engine output differ from the instance with open activity gates", engine_errors);
    end
    for (int g = 0; g < GATES; g++) begin
      if ((gate_closed[g] == 0) || (gate_reopened[g] == 0)) begin
        errors++;
        $display("the %s gate closed in %0d cycles and reopened %0d times", GATE_NAME[g], gate_closed[g],
                 gate_reopened[g]);
      end
    end
    if ((errors == 0) && (checked > 500)) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule

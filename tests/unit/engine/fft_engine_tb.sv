// Unit testbench of the FFT engine against the model's vectors.
module fft_engine_tb #(
  parameter int    ENGINE_WIDTH = 16,
  parameter string CASE_FOLDER = "tests/cases/engine/width16"
);

  localparam int MAX_INPUTS = 4096;
  localparam int MAX_EXPECTS = 4096;
  localparam int MAX_FRAMES = 64;
  localparam int LATENCY = ric_pkg::ENGINE_LATENCY;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_start;
  logic in_inverse;
  logic [15:0] in_re;
  logic [15:0] in_im;
  logic out_start;
  logic out_inverse;
  logic [5:0] out_index;
  logic [15:0] out_re;
  logic [15:0] out_im;

  logic [33:0] inputs [MAX_INPUTS];
  logic [39:0] expects [MAX_EXPECTS];
  logic [31:0] counts [2];
  int start_cycles [MAX_FRAMES];
  int frames = 0;
  int errors = 0;
  int checked = 0;
  int stray_starts = 0;

  ric_fft_engine #(
    .ENGINE_WIDTH(ENGINE_WIDTH)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .in_start(in_start),
    .in_inverse(in_inverse),
    .in_active(1'b1),
    .in_re(in_re),
    .in_im(in_im),
    .out_start(out_start),
    .out_inverse(out_inverse),
    .out_index(out_index),
    .out_re(out_re),
    .out_im(out_im)
  );

  always #5 clk = ~clk;

  // OUTPUT CHECK
  task automatic check(int cycle);
    int frame;
    int offset;
    logic [39:0] seen;
    frame = -1;
    offset = 0;
    for (int f = 0; f < frames; f++) begin
      if (cycle - start_cycles[f] - LATENCY >= 0 && cycle - start_cycles[f] - LATENCY < 64) begin
        frame = f;
        offset = cycle - start_cycles[f] - LATENCY;
      end
    end
    seen = {out_start, out_inverse, out_index, out_re, out_im};
    if (frame < 0) begin
      if (out_start) begin
        stray_starts++;
        $display("cycle %0d: out_start outside every frame", cycle);
      end
    end else begin
      checked++;
      if (seen !== expects[frame*64+offset]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d frame %0d point %0d: got %h expected %h", cycle, frame, offset, seen, expects[frame*64+offset]);
        end
      end
    end
  endtask

  // STIMULUS
  initial begin
    $readmemh({CASE_FOLDER, "/count.hex"}, counts);
    $readmemh({CASE_FOLDER, "/input.hex"}, inputs, 0, int'(counts[0]) - 1);
    $readmemh({CASE_FOLDER, "/expect.hex"}, expects, 0, int'(counts[1]) - 1);
    {in_start, in_inverse, in_re, in_im} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < int'(counts[0]); cycle++) begin
      @(negedge clk);
      check(cycle);
      {in_start, in_inverse, in_re, in_im} = inputs[cycle];
      // Every frame is marked active, and points before the first frame start would meet a closed gate.
      if (frames == 0 && !in_start) begin
        {in_re, in_im} = '0;
      end
      if (in_start) begin
        start_cycles[frames] = cycle;
        frames++;
      end
    end
    @(negedge clk);
    check(int'(counts[0]));

    $display("engine width %0d: %0d frames, %0d points checked, %0d errors, %0d stray starts",
             ENGINE_WIDTH, frames, checked, errors, stray_starts);
    if (errors == 0 && stray_starts == 0 && checked == int'(counts[1]) && checked == 64 * frames) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule

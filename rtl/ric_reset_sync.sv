// Reset synchronizer with asynchronous assertion, a hold request and a test-mode bypass.
module ric_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic hold,          // a register of this domain, asserts the reset while high
  input  logic test_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic rst_synced_n;

  // The hold comes from a register, so clear_n has no glitch. Scan ignores it.
  assign clear_n = rst_in_n && !(hold && !test_mode);

  // Released at the second rising edge at which clear_n is sampled high
  ric_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_release_sync (
    .clk      (clk),
    .rst_n    (clear_n),
    .data_in  (1'b1),
    .data_out (rst_synced_n)
  );

  // Scan drives the reset straight from its port
  assign rst_out_n = test_mode ? rst_in_n : rst_synced_n;

endmodule

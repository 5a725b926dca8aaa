// Behavioural single-port 256x32 SRAM macro with fault injection, for the memory test bench.
`timescale 1ns / 1ps
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
  import sram_fault_pkg::*;

  sram_array array;

  initial array = attach($sformatf("%m"));

  // PIN SELECTION
  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_address;
  logic [31:0] a_data;
  logic [31:0] a_mask;

  assign a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ACCESS
  // A write with the read enable also set is a write-through: DOUT shows the word as written.
  always @(posedge a_clock) begin
    if (a_enable === 1'b1 && (a_write === 1'b1 || a_read === 1'b1)) begin
      if (A_DLY !== 1'b1) begin
        protocol_violations++;
        $display("ERROR %m: accessed with A_DLY = %b, which must be tied high", A_DLY);
      end
      if (A_BIST_EN === 1'b1)
        array.record($realtime, 1'b0, a_write === 1'b1, a_read === 1'b1, int'(a_address),
                     a_data, a_mask);
      if (a_write === 1'b1)
        array.write(int'(a_address), a_data, a_mask, 1'b1);
      if (a_read === 1'b1)
        A_DOUT <= array.read(int'(a_address));
    end
  end

  // SNAPSHOT FOR THE REFERENCE
  always @(posedge A_BIST_EN) begin
    if (!scan_window) begin
      array.snapshot = array.copy();
      array.snapshots++;
    end
  end

  // PIN RULES
  // The datasheet allows no access in the cycle before and the cycle after BIST_EN changes. While
  // scan_en is 1, the test pins must be selected and idle. A change of BIST_EN at either end of a scan
  // window is left out, because a shift destroys the contents anyway.
  logic a_bist_last = 1'bx;
  logic a_access_last = 1'b0;
  bit   a_scan_last = 1'b0;

  always @(posedge A_CLK) begin
    logic access;
    access = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
    if (!$isunknown(a_bist_last) && !$isunknown(A_BIST_EN) && A_BIST_EN !== a_bist_last && rule_checks
        && !scan_window && !a_scan_last && (access || a_access_last)) begin
      protocol_violations++;
      $display("ERROR %m: accessed in the cycle before or after BIST_EN changed to %b, at %0.3f ns", A_BIST_EN,
               $realtime);
    end
    if (scan_window) begin
      if (A_BIST_EN !== 1'b1 || A_BIST_MEN !== 1'b0 || A_BIST_WEN !== 1'b0 || A_BIST_REN !== 1'b0) begin
        scan_violations++;
        $display("ERROR %m: scan_en = 1 with BIST_EN %b, BIST_MEN %b, BIST_WEN %b, BIST_REN %b at %0.3f ns",
                 A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, $realtime);
      end
      if (A_MEN === 1'b1)
        scan_functional_enables++;
    end
    if (a_bist_last === 1'b0 && A_BIST_EN === 1'b1)
      array.port_a_selects.push_back($realtime);
    if (a_bist_last === 1'b1 && A_BIST_EN === 1'b0)
      array.port_a_releases.push_back($realtime);
    a_bist_last <= A_BIST_EN;
    a_access_last <= access;
    a_scan_last <= scan_window;
  end

endmodule

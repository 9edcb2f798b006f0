// Scan shift through every chain of the engine netlist and its banks at 100 MHz
`timescale 1ns/1ps

module mqe_engine_scan_shift_tb;

  import mqe_pkg::*;

  // Both clock ports run from the one shift clock
  logic shift_clk = 1'b0;
  always #5 shift_clk = ~shift_clk;

  logic [ENGINE_SCAN_CHAINS-1:0] scan_in;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  // scan_mode bypasses the reset synchronizers
  mqe_engine dut (
    .core_clk(shift_clk),
    .ring_clk(shift_clk),
    .core_rst_n(1'b0),
    .ring_rst_n(1'b0),
    .in_valid(1'b0),
    .in_ready(),
    .in_data('0),
    .ack_valid(),
    .ack_ready(1'b0),
    .ack_data(),
    .rpt_valid(),
    .rpt_ready(1'b0),
    .rpt_data(),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(ENGINE_SCAN_CHAINS)) u_check (
    .clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

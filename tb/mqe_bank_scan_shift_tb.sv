// Scan shift through every chain of a bank netlist at 100 MHz
`timescale 1ns/1ps

module mqe_bank_scan_shift_tb;

  import mqe_pkg::*;

  // Both clock ports run from the one shift clock
  logic shift_clk = 1'b0;
  always #5 shift_clk = ~shift_clk;

  logic [BANK_SCAN_CHAINS-1:0] scan_in;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  mqe_bank dut (
    .core_clk(shift_clk),
    .ring_clk(shift_clk),
    .core_rst_n(1'b0),
    .ring_rst_n(1'b0),
    .ent_valid(1'b0),
    .ent_ready(),
    .ent_data('0),
    .res_valid(),
    .res_data(),
    .rpt_valid(),
    .rpt_ready(1'b0),
    .rpt_data(),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(BANK_SCAN_CHAINS)) u_check (
    .clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

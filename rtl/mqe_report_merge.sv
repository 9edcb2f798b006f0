// Report merge: two hops along the spine and a registered-ready output buffer
// at the east edge. The west hop takes the four banks of the two west columns,
// the east hop the chain and the four banks of the two east columns. A bank's
// reports stay in order because each hop is a queue; banks interleave freely.
module mqe_report_merge
  import mqe_pkg::*;
(
  input  logic                              clk,
  input  logic [1:0]                        rst_n,
  input  logic                              rst_out_n,
  input  logic                              scan_en,
  input  logic [BANKS-1:0]                  bank_valid,
  output logic [BANKS-1:0]                  bank_ready,
  input  logic [BANKS-1:0][REPORT_BITS-1:0] bank_data,
  output logic                              rpt_valid,
  input  logic                              rpt_ready,
  output logic [REPORT_BITS-1:0]            rpt_data
);

  logic west_valid;
  logic west_ready;
  logic [REPORT_BITS-1:0] west_data;
  logic east_valid;
  logic east_ready;
  logic [REPORT_BITS-1:0] east_data;

  // Banks 0, 1 (north) and 4, 5 (south)
  mqe_report_hop #(
    .WIDTH(REPORT_BITS),
    .INPUTS(4)
  ) u_west_hop (
    .clk(clk),
    .rst_n(rst_n[0]),
    .scan_en(scan_en),
    .in_valid({bank_valid[5], bank_valid[4], bank_valid[1], bank_valid[0]}),
    .in_ready({bank_ready[5], bank_ready[4], bank_ready[1], bank_ready[0]}),
    .in_data({bank_data[5], bank_data[4], bank_data[1], bank_data[0]}),
    .out_valid(west_valid),
    .out_ready(west_ready),
    .out_data(west_data)
  );

  // Banks 2, 3 (north) and 6, 7 (south), after the chain
  mqe_report_hop #(
    .WIDTH(REPORT_BITS),
    .INPUTS(5)
  ) u_east_hop (
    .clk(clk),
    .rst_n(rst_n[1]),
    .scan_en(scan_en),
    .in_valid({bank_valid[7], bank_valid[6], bank_valid[3], bank_valid[2], west_valid}),
    .in_ready({bank_ready[7], bank_ready[6], bank_ready[3], bank_ready[2], west_ready}),
    .in_data({bank_data[7], bank_data[6], bank_data[3], bank_data[2], west_data}),
    .out_valid(east_valid),
    .out_ready(east_ready),
    .out_data(east_data)
  );

  // East edge output register
  mqe_skid_buffer #(.WIDTH(REPORT_BITS)) u_out (
    .clk(clk),
    .rst_n(rst_out_n),
    .scan_en(scan_en),
    .in_valid(east_valid),
    .in_ready(east_ready),
    .in_data(east_data),
    .out_valid(rpt_valid),
    .out_ready(rpt_ready),
    .out_data(rpt_data)
  );

endmodule

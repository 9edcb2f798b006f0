// One register stage of the register ring. A valid frame whose hop count is
// zero addresses this node: the node sees a write through write_enable, and a
// read leaves as a response carrying read_data. Every frame leaves with its hop
// count decremented; in ring reset frames are dropped.
module mqe_ring_hop
  import mqe_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [9:0]  address,
  output logic [31:0] write_data,
  output logic        out_valid,
  output logic [47:0] out_data
);

  ring_frame_t frame;
  ring_frame_t frame_out;
  logic here;
  logic read_here;

  assign frame = ring_frame_t'(in_data);
  assign here = in_valid && (frame.hop == 4'd0);
  assign read_here = here && (frame.op == RING_READ);
  assign write_enable = here && (frame.op == RING_WRITE);
  assign address = frame.addr;
  assign write_data = frame.data;

  // Outgoing frame
  always_comb begin
    frame_out = frame;
    frame_out.hop = frame.hop - 4'd1;
    if (read_here) begin
      frame_out.op = RING_RESPONSE;
      frame_out.data = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= frame_out;
  end

endmodule

// 256x128 single-port macro with separate read and write requests
module mqe_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_en,
  input  logic         wr_en,
  input  logic [7:0]   rd_addr,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic chip_enable;
  logic [7:0] address;

  assign chip_enable = rd_en || wr_en;
  assign address = wr_en ? wr_addr : rd_addr;

  fakeram_256x128 u_macro (
    .rd_out(rdata),
    .addr_in(address),
    .we_in(wr_en),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(chip_enable)
  );

  // One port only. The check starts with the first reset, because before it
  // the enables come from registers that may hold anything
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && rst_n && (rd_en || wr_en)) begin
      assert (!(rd_en && wr_en));
    end
  end

endmodule

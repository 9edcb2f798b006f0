// 256x128 single-port macro with separate read and write requests
module mqe_sram_256x128 #(
  parameter bit CLOCK_GATE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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

  // The macro draws its clock power on every edge, enabled or not, so a
  // macro that is idle on most cycles gets a clock gate on its chip enable
  logic macro_clk;

  if (CLOCK_GATE) begin : g_gated
    mqe_clock_gate u_gate (
      .clk(clk),
      .enable(chip_enable),
      .test_enable(scan_en),
      .gated_clk(macro_clk)
    );
  end else begin : g_free
    assign macro_clk = clk;
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_scan_en;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_scan_en = scan_en;
  end

  fakeram_256x128 u_macro (
    .rd_out(rdata),
    .addr_in(address),
    .we_in(wr_en),
    .wd_in(wdata),
    .clk(macro_clk),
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

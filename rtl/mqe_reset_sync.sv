// Reset synchronizer: asynchronous assertion, release on the second clock edge.
// In scan mode the input reset passes straight through so the tester controls it.
module mqe_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign rst_n = scan_mode ? async_rst_n : stages[1];

endmodule

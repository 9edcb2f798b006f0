// Two-entry buffer whose ready is a register output, so a long wire or an input
// port on the downstream side never reaches back to the upstream side in one
// cycle. The output always comes from the main register; the skid register
// catches the one transfer that arrives while the output is stalled.
module mqe_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic main_valid;
  logic skid_valid;
  logic main_load;
  logic main_enable;
  logic skid_enable;
  logic main_clk;
  logic skid_clk;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;

  assign in_ready = !skid_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;
  assign main_load = out_ready || !main_valid;
  assign main_enable = main_load && (skid_valid || in_valid);
  assign skid_enable = !main_load && !skid_valid && in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Data
  mqe_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_enable),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  mqe_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule

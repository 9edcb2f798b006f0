// Four-state run of one bank from an unknown start: once reset has been held
// a few cycles, no control output may be unknown through reset, the clear,
// some ring frames and a few entries that cross
`timescale 1ns/1ps

module mqe_bank_control_x_tb;

  import mqe_pkg::*;

  localparam int RESET_RING_CYCLES = 20;
  localparam int CHECK_FROM_RING_CYCLE = 8;
  localparam int READY_LIMIT_CYCLES = 2000;
  localparam int IDLE_CYCLES = 300;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.5555 core_clk = ~core_clk;
  initial begin
    #3.71;
    forever #5 ring_clk = ~ring_clk;
  end

  // Design ports, every input known from the start
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ent_valid = 1'b0;
  logic ent_ready;
  bank_entry_t ent_data = '0;
  logic res_valid;
  logic [RES_BITS-1:0] res_data;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [REPORT_BITS-1:0] rpt_data;
  logic ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  mqe_bank dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .ent_valid(ent_valid),
    .ent_ready(ent_ready),
    .ent_data(ent_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Unknown control outputs
  logic checking = 1'b0;
  int unknowns = 0;
  longint core_cycles_checked = 0;
  longint ring_cycles_checked = 0;
  int results = 0;
  int reports = 0;
  int frames_out = 0;

  task automatic unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= 10)
      $display("control x: %s is %s at %.3f ns", name, value, $realtime);
  endtask

  // Back-pressure, known in every cycle and set ahead of the count below
  int unsigned stall_state = 32'h2545_F491;

  always @(negedge core_clk) begin
    stall_state ^= stall_state << 13;
    stall_state ^= stall_state >> 17;
    stall_state ^= stall_state << 5;
    rpt_ready = stall_state[2:0] != 3'd0;
    if (checking) begin
      core_cycles_checked++;
      if ($isunknown(ent_ready))
        unknown("ent_ready", $sformatf("%b", ent_ready));
      if ($isunknown(res_valid))
        unknown("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(rpt_valid))
        unknown("rpt_valid", $sformatf("%b", rpt_valid));
      if (res_valid === 1'b1)
        results++;
      if (rpt_valid === 1'b1 && rpt_ready)
        reports++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycles_checked++;
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1)
        frames_out++;
    end
  end

  // One ring frame a ring cycle
  task automatic ring_frame(input logic [1:0] op, input logic [9:0] addr, input logic [31:0] data);
    ring_frame_t frame;
    frame.hop = 4'd0;
    frame.op = op;
    frame.addr = addr;
    frame.data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // One entry, held until the bank takes it
  logic [TAG_BITS-1:0] tag = '0;
  task automatic entry(input logic [7:0] maker, input logic [7:0] row, input logic [23:0] bid_price,
                       input logic [31:0] bid_qty, input logic [23:0] ask_price, input logic [31:0] ask_qty);
    bank_entry_t item;
    int waited = 0;
    item.tag = tag;
    item.maker = maker;
    item.entry.series = {row, 3'd0};
    item.entry.flags = 5'd0;
    item.entry.bid_price = bid_price;
    item.entry.bid_qty = bid_qty;
    item.entry.ask_price = ask_price;
    item.entry.ask_qty = ask_qty;
    @(negedge core_clk);
    ent_valid = 1'b1;
    ent_data = item;
    while (ent_ready !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT_CYCLES)
        $fatal(1, "control x: ent_ready stayed low for %0d cycles with an entry waiting", waited);
      @(negedge core_clk);
    end
    @(negedge core_clk);
    ent_valid = 1'b0;
    tag++;
  endtask

  initial begin
    int waited;
    int reset_ring_cycles;

    // A run without reset (+reset_ring_cycles=0) shows that the check fails
    reset_ring_cycles = RESET_RING_CYCLES;
    void'($value$plusargs("reset_ring_cycles=%d", reset_ring_cycles));
    if (reset_ring_cycles == 0) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end

    // The start is unknown: show it before reset has acted
    @(negedge core_clk);
    $display("control x: at the start ent_ready %b, res_valid %b, rpt_valid %b, ring_out_valid %b",
             ent_ready, res_valid, rpt_valid, ring_out_valid);

    // Both resets, checked from a few ring cycles in
    repeat (CHECK_FROM_RING_CYCLE) @(posedge ring_clk);
    checking = 1'b1;
    if (reset_ring_cycles > CHECK_FROM_RING_CYCLE)
      repeat (reset_ring_cycles - CHECK_FROM_RING_CYCLE) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Clear and the commit that the end of reset requests
    waited = 0;
    while (ent_ready !== 1'b1 && waited < READY_LIMIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (ent_ready !== 1'b1)
      $fatal(1, "control x: ent_ready did not rise within %0d cycles of reset", READY_LIMIT_CYCLES);
    $display("control x: ent_ready rose %0d cycles after reset", waited);

    // A narrower band, read back and committed
    ring_frame(RING_WRITE, BANK_REG_BAND, 32'h0000_0080);
    ring_frame(RING_READ, BANK_REG_BAND, 32'h0);
    ring_frame(RING_WRITE, BANK_REG_COMMIT, 32'h1);
    repeat (24) @(posedge ring_clk);

    // Quotes on four rows, then crossing quotes and a replacement
    for (int row = 0; row < 4; row++)
      entry(8'd1, row[7:0], 24'd100, 32'd10, 24'd110, 32'd10);
    entry(8'd2, 8'd0, 24'd111, 32'd5, 24'd0, 32'd0);
    entry(8'd2, 8'd1, 24'd0, 32'd0, 24'd99, 32'd5);
    entry(8'd1, 8'd0, 24'd101, 32'd3, 24'd0, 32'd0);
    entry(8'd3, 8'd2, 24'd400, 32'd1, 24'd0, 32'd0);

    repeat (IDLE_CYCLES) @(negedge core_clk);

    $display("control x: %0d core and %0d ring cycles checked, %0d results, %0d reports, %0d ring frames out",
             core_cycles_checked, ring_cycles_checked, results, reports, frames_out);
    if (results != 8)
      $display("control x: note %0d results for 8 entries", results);
    if (unknowns > 0)
      $error("control x: %0d unknown control outputs", unknowns);
    else
      $display("control x: no control output unknown after reset");
    $finish;
  end

endmodule

// Four-state run of the engine from an unknown start: once reset has been
// held a few cycles, no control output may be unknown through reset, the
// clears and commits, some ring frames and a few messages that cross
`timescale 1ns/1ps

module mqe_engine_control_x_tb;

  import mqe_pkg::*;

  localparam int RESET_RING_CYCLES = 20;
  localparam int CHECK_FROM_RING_CYCLE = 8;
  localparam int READY_LIMIT_CYCLES = 2000;
  localparam int IDLE_CYCLES = 400;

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
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic [1:0] ack_valid;
  logic ack_ready = 1'b0;
  logic [95:0] ack_data;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [REPORT_BITS-1:0] rpt_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  mqe_engine dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Unknown control outputs
  logic checking = 1'b0;
  int unknowns = 0;
  longint core_cycles_checked = 0;
  longint ring_cycles_checked = 0;
  int acknowledgments = 0;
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
    ack_ready = stall_state[2:0] != 3'd0;
    rpt_ready = stall_state[5:3] != 3'd0;
    if (checking) begin
      core_cycles_checked++;
      if ($isunknown(in_ready))
        unknown("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(ack_valid))
        unknown("ack_valid", $sformatf("%b", ack_valid));
      if ($isunknown(rpt_valid))
        unknown("rpt_valid", $sformatf("%b", rpt_valid));
      if (ack_ready && !$isunknown(ack_valid))
        acknowledgments += ack_valid[0] + ack_valid[1];
      if (rpt_valid === 1'b1 && rpt_ready)
        reports++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycles_checked++;
      if ($isunknown(ring_in_ready))
        unknown("ring_in_ready", $sformatf("%b", ring_in_ready));
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1)
        frames_out++;
    end
  end

  // One ring frame, held until the engine takes it
  task automatic ring_frame(input logic [3:0] hop, input logic [1:0] op, input logic [9:0] addr,
                            input logic [31:0] data);
    ring_frame_t frame;
    int waited = 0;
    frame.hop = hop;
    frame.op = op;
    frame.addr = addr;
    frame.data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    while (ring_in_ready !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT_CYCLES)
        $fatal(1, "control x: ring_in_ready stayed low for %0d ring cycles with a frame waiting", waited);
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // One beat, held until the engine takes it
  task automatic beat(input logic [255:0] data);
    int waited = 0;
    @(negedge core_clk);
    in_valid = 1'b1;
    in_data = data;
    while (in_ready !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT_CYCLES)
        $fatal(1, "control x: in_ready stayed low for %0d cycles with a beat waiting", waited);
      @(negedge core_clk);
    end
    @(negedge core_clk);
    in_valid = 1'b0;
  endtask

  function automatic entry_t quote(input logic [10:0] series, input logic [23:0] bid_price,
                                   input logic [31:0] bid_qty, input logic [23:0] ask_price,
                                   input logic [31:0] ask_qty);
    entry_t item;
    item.series = series;
    item.flags = 5'd0;
    item.bid_price = bid_price;
    item.bid_qty = bid_qty;
    item.ask_price = ask_price;
    item.ask_qty = ask_qty;
    return item;
  endfunction

  function automatic logic [255:0] header(input logic [7:0] maker, input logic [7:0] count);
    return {240'd0, count, maker};
  endfunction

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
    $display("control x: at the start in_ready %b, ack_valid %b, rpt_valid %b, ring_in_ready %b, ring_out_valid %b",
             in_ready, ack_valid, rpt_valid, ring_in_ready, ring_out_valid);

    // Both resets, checked from a few ring cycles in
    repeat (CHECK_FROM_RING_CYCLE) @(posedge ring_clk);
    checking = 1'b1;
    if (reset_ring_cycles > CHECK_FROM_RING_CYCLE)
      repeat (reset_ring_cycles - CHECK_FROM_RING_CYCLE) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Clears and the commits that the end of reset requests
    waited = 0;
    while (in_ready !== 1'b1 && waited < READY_LIMIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (in_ready !== 1'b1)
      $fatal(1, "control x: in_ready did not rise within %0d cycles of reset", READY_LIMIT_CYCLES);
    $display("control x: in_ready rose %0d cycles after reset", waited);

    // Makers 1 and 2 enabled, a bank band read back, both committed
    ring_frame(4'd0, RING_WRITE, TOP_REG_MAKER_EN, 32'h0000_0006);
    ring_frame(4'd0, RING_WRITE, TOP_REG_COMMIT, 32'h1);
    ring_frame(4'd1, RING_READ, BANK_REG_BAND, 32'h0);
    repeat (24) @(posedge ring_clk);

    // Maker 1 quotes four series in four banks
    beat(header(8'd1, 8'd4));
    beat({quote(11'd1, 24'd100, 32'd10, 24'd110, 32'd10), quote(11'd0, 24'd100, 32'd10, 24'd110, 32'd10)});
    beat({quote(11'd3, 24'd100, 32'd10, 24'd110, 32'd10), quote(11'd2, 24'd100, 32'd10, 24'd110, 32'd10)});

    // Maker 2 crosses two of them, and quotes in a fifth bank
    beat(header(8'd2, 8'd3));
    beat({quote(11'd1, 24'd0, 32'd0, 24'd99, 32'd5), quote(11'd0, 24'd111, 32'd5, 24'd0, 32'd0)});
    beat({256'd0, quote(11'd12, 24'd50, 32'd1, 24'd0, 32'd0)});

    // Maker 5 is not enabled
    beat(header(8'd5, 8'd1));
    beat({128'd0, quote(11'd4, 24'd100, 32'd1, 24'd0, 32'd0)});

    repeat (IDLE_CYCLES) @(negedge core_clk);

    $display("control x: %0d core and %0d ring cycles checked, %0d acknowledgments, %0d reports, %0d ring frames out",
             core_cycles_checked, ring_cycles_checked, acknowledgments, reports, frames_out);
    if (acknowledgments != 8)
      $display("control x: note %0d acknowledgments for 8 entries", acknowledgments);
    if (unknowns > 0)
      $error("control x: %0d unknown control outputs", unknowns);
    else
      $display("control x: no control output unknown after reset");
    $finish;
  end

endmodule

// The top's ring node: eight maker enable words with a core-domain shadow of
// all 256 enables, the ring input with its ready, and the output register that
// drives ring_out_ once a frame has passed every bank.
module mqe_ring_node
  import mqe_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Ring ports
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // Every bank's node is out of ring reset
  input  logic         banks_out_of_reset,

  // To the first bank node and back from the last
  output logic         bank_ring_valid,
  output logic [47:0]  bank_ring_data,
  input  logic         return_valid,
  input  logic [47:0]  return_data,

  // Core side
  input  logic         core_commit_req,
  output logic         core_commit_done,
  output logic [255:0] maker_en
);

  logic ready;
  logic write_enable;
  logic [9:0] address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic commit_write;
  logic word_select;
  logic [31:0] enable_word [8];

  // Input ready
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= banks_out_of_reset;
    end
  end

  assign ring_in_ready = ready && banks_out_of_reset && ring_rst_n;

  mqe_ring_hop u_hop (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(ring_in_valid && ring_in_ready),
    .in_data(ring_in_data),
    .read_data(read_data),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .out_valid(bank_ring_valid),
    .out_data(bank_ring_data)
  );

  // Registers
  assign word_select = address[9:3] == TOP_REG_MAKER_EN[9:3];
  assign read_data = word_select ? enable_word[address[2:0]] : 32'h00000000;
  assign commit_write = write_enable && (address == TOP_REG_COMMIT);

  for (genvar k = 0; k < 8; k++) begin : g_word
    logic word_clk;
    logic [31:0] word;

    mqe_clock_gate u_gate (
      .clk(ring_clk),
      .enable(!ring_rst_n || (write_enable && word_select && (address[2:0] == k))),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!ring_rst_n) begin
        word <= 32'h00000000;
      end else begin
        word <= write_data;
      end
    end

    assign enable_word[k] = word;
  end

  mqe_ring_commit #(
    .WIDTH(256),
    .DEFAULT_VALUE('0),
    .CLOCK_GATES(1'b1)
  ) u_commit (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .commit_write(commit_write),
    .ring_value({enable_word[7], enable_word[6], enable_word[5], enable_word[4], enable_word[3], enable_word[2], enable_word[1], enable_word[0]}),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_commit_req(core_commit_req),
    .core_commit_done(core_commit_done),
    .shadow(maker_en),
    .scan_en(scan_en)
  );

  // Ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= return_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= return_data;
  end

endmodule

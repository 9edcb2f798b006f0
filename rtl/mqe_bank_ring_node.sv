// Bank's ring node: price band and hash seed, with core-domain shadow copies
// loaded on a commit. The ring value resets to its default with the ring reset,
// the shadow with the core reset.
module mqe_bank_ring_node
  import mqe_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        core_commit_req,
  output logic        core_commit_done,
  output logic [23:0] band,
  output logic [7:0]  seed
);

  logic write_enable;
  logic [9:0] address;
  // Only the low bits of a written word are held
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_data;
  logic commit_write;
  logic [23:0] band_register;
  logic [7:0] seed_register;
  logic [31:0] shadow;

  mqe_ring_hop u_hop (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .read_data(read_data),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

  // Register read
  always_comb begin
    case (address)
      BANK_REG_BAND: read_data = {8'h00, band_register};
      BANK_REG_SEED: read_data = {24'h000000, seed_register};
      default: read_data = 32'h00000000;
    endcase
  end

  // Register write
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      band_register <= BAND_DEFAULT;
      seed_register <= SEED_DEFAULT;
    end else if (write_enable) begin
      if (address == BANK_REG_BAND) begin
        band_register <= write_data[23:0];
      end
      if (address == BANK_REG_SEED) begin
        seed_register <= write_data[7:0];
      end
    end
  end

  assign commit_write = write_enable && (address == BANK_REG_COMMIT);

  mqe_ring_commit #(
    .WIDTH(32),
    .DEFAULT_VALUE({SEED_DEFAULT, BAND_DEFAULT}),
    .CLOCK_GATES(1'b0)
  ) u_commit (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .commit_write(commit_write),
    .ring_value({seed_register, band_register}),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_commit_req(core_commit_req),
    .core_commit_done(core_commit_done),
    .shadow(shadow),
    .scan_en(1'b0)
  );

  assign band = shadow[23:0];
  assign seed = shadow[31:24];

endmodule

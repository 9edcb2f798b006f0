// Clear walk over the index sets and book rows after a core reset, and the
// commit request that reloads the ring's shadow registers. The walk starts
// writing one cycle after reset ends, when the write registers hold zeros.
// The bank turns active, and takes its hash seed, once the walk and the
// commit have both landed.
module mqe_bank_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       commit_done,
  input  logic [7:0] seed_shadow,
  output logic       commit_req,
  output logic       clearing,
  output logic       clear_write,
  output logic [7:0] clear_address,
  output logic       active,
  output logic [7:0] seed
);

  logic commit_landed;

  // Clear walk, one address a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_write <= 1'b0;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_write <= 1'b1;
      if (clear_write) begin
        clear_address <= clear_address + 8'd1;
      end
      if (clear_write && (clear_address == 8'hff)) begin
        clearing <= 1'b0;
        clear_write <= 1'b0;
      end
    end
  end

  // Commit request, held until the shadows are loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
      commit_landed <= 1'b0;
    end else begin
      commit_req <= !commit_landed && !commit_done;
      commit_landed <= commit_landed || commit_done;
    end
  end

  // Activation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (!clearing && commit_landed) begin
      active <= 1'b1;
    end
  end

  // A seed committed later waits for the next clear
  always_ff @(posedge clk) begin
    if (!active && !clearing && commit_landed) begin
      seed <= seed_shadow;
    end
  end

endmodule

// Commit crossing from ring registers to their core-domain shadow copies. A
// commit copies the ring value into a hold register and raises a valid level;
// the core synchronizes it, loads the shadow from the now stable hold register
// and answers with an acknowledge level. The ring drops valid on that
// acknowledge and starts the next commit only when both levels are low again.
// Wide copies can load the hold and shadow registers through clock gates.
module mqe_ring_commit #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] DEFAULT_VALUE = '0,
  parameter bit CLOCK_GATES = 1'b0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             commit_write,
  input  logic [WIDTH-1:0] ring_value,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_commit_req,
  output logic             core_commit_done,
  output logic [WIDTH-1:0] shadow,

  // Clock gate test enable, unused when the copies are not gated
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Ring side
  logic request_sync;
  logic acknowledge_sync;
  logic commit_pending;
  logic commit_valid;
  logic commit_wanted;
  logic ring_idle;
  logic commit_now;
  logic [WIDTH-1:0] hold;

  // Core side
  logic request;
  logic valid_sync;
  logic acknowledge;
  logic load;

  // Crossings
  mqe_sync #(.WIDTH(1)) u_request_sync (
    .clk(ring_clk),
    .d(request),
    .q(request_sync)
  );

  mqe_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  mqe_sync #(.WIDTH(1)) u_valid_sync (
    .clk(core_clk),
    .d(commit_valid),
    .q(valid_sync)
  );

  // Commit sequence
  assign commit_wanted = commit_pending || request_sync;
  assign ring_idle = !commit_valid && !acknowledge_sync;
  assign commit_now = ring_idle && commit_wanted;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_pending <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      commit_pending <= commit_write || (commit_pending && !ring_idle);
      if (ring_idle) begin
        commit_valid <= commit_wanted;
      end else if (acknowledge_sync) begin
        commit_valid <= 1'b0;
      end
    end
  end

  // The hold register keeps its value through a ring reset, so a commit
  // interrupted by that reset still hands the core a whole, stable value.
  if (CLOCK_GATES) begin : g_gated
    logic hold_clk;
    logic shadow_clk;

    mqe_clock_gate u_hold_gate (
      .clk(ring_clk),
      .enable(commit_now),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    mqe_clock_gate u_shadow_gate (
      .clk(core_clk),
      .enable(load || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk(shadow_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= ring_value;
    end

    always_ff @(posedge shadow_clk) begin
      if (!core_rst_n) begin
        shadow <= DEFAULT_VALUE;
      end else begin
        shadow <= hold;
      end
    end
  end else begin : g_plain
    always_ff @(posedge ring_clk) begin
      if (commit_now) begin
        hold <= ring_value;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        shadow <= DEFAULT_VALUE;
      end else if (load) begin
        shadow <= hold;
      end
    end
  end

  // Shadow load
  assign load = valid_sync && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      acknowledge <= 1'b0;
      core_commit_done <= 1'b0;
    end else begin
      request <= core_commit_req && !load && !core_commit_done;
      acknowledge <= valid_sync;
      core_commit_done <= load;
    end
  end

endmodule

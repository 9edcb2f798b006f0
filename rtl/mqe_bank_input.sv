// Bank input register: two entries, each stored with its index set
module mqe_bank_input
  import mqe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic [7:0]  seed,
  input  logic        ent_valid,
  output logic        ent_ready,
  input  bank_entry_t ent_data,
  input  logic        pop,
  output logic        head_valid,
  output bank_entry_t head,
  output logic [7:0]  head_set
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic accept;
  logic head_from_tail;
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;
  logic [7:0] ent_set;
  logic [7:0] tail_set;
  bank_entry_t tail;

  assign accept = ent_valid && ent_ready;
  assign head_valid = count != 2'd0;
  assign ent_set = set_hash(ent_data.maker, ent_data.entry.series[10:3], seed);

  // Occupancy
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      ent_ready <= 1'b0;
    end else begin
      count <= count_next;
      ent_ready <= active && (count_next != 2'd2);
    end
  end

  // Slots
  assign head_from_tail = pop && (count == 2'd2);
  assign head_load = head_from_tail || (accept && ((count == 2'd0) || (count == 2'd1 && pop)));
  assign tail_load = accept && (count == 2'd1) && !pop;

  mqe_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  mqe_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_tail ? tail : ent_data;
    head_set <= head_from_tail ? tail_set : ent_set;
  end

  always_ff @(posedge tail_clk) begin
    tail <= ent_data;
    tail_set <= ent_set;
  end

endmodule

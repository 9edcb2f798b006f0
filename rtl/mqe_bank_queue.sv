// Two-entry entry queue placed beside one bank's ports. It takes up to two
// entries a cycle from the parse register (lane 0 is the older) and presents
// the oldest on ent_ straight from the head register. Each transfer into the
// bank is registered here and returned to the parser as a credit.
module mqe_bank_queue
  import mqe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        lane_write,
  input  bank_entry_t [1:0] lane_entry,
  output logic              ent_valid,
  input  logic              ent_ready,
  output bank_entry_t       ent_data,
  output logic              pop,
  output logic              ready_seen
);

  logic [1:0] count;
  logic transfer;
  logic head_from_tail;
  logic remain_empty;
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;
  logic head_take_lane0;
  logic head_take_lane1;
  logic tail_take_lane0;
  logic tail_take_lane1;
  bank_entry_t head;
  bank_entry_t tail;

  assign ent_valid = count != 2'd0;
  assign ent_data = head;
  assign transfer = ent_valid && ent_ready;

  // Slot control
  assign head_from_tail = transfer && (count == 2'd2);
  assign remain_empty = (count == 2'd0) || (transfer && (count == 2'd1));
  assign head_load = head_from_tail || (remain_empty && (lane_write != 2'b00));
  assign tail_load = remain_empty ? (lane_write == 2'b11) : (lane_write != 2'b00);

  // One-hot source selects, so each slot bit is a single AND-OR
  assign head_take_lane0 = !head_from_tail && lane_write[0];
  assign head_take_lane1 = !head_from_tail && !lane_write[0];
  assign tail_take_lane0 = !remain_empty && lane_write[0];
  assign tail_take_lane1 = remain_empty || !lane_write[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      pop <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      count <= count - {1'b0, transfer} + {1'b0, lane_write[0]} + {1'b0, lane_write[1]};
      pop <= transfer;
      ready_seen <= ready_seen || ent_ready;
    end
  end

  // Slots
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
    head <= (tail & {ENT_BITS{head_from_tail}}) | (lane_entry[0] & {ENT_BITS{head_take_lane0}}) | (lane_entry[1] & {ENT_BITS{head_take_lane1}});
  end

  // With both lanes written into an empty queue, lane 1 lands behind lane 0
  always_ff @(posedge tail_clk) begin
    tail <= (lane_entry[0] & {ENT_BITS{tail_take_lane0}}) | (lane_entry[1] & {ENT_BITS{tail_take_lane1}});
  end

endmodule

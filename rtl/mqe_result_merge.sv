// Merges the result buses of the two banks of one column into one window
// write port. A bank returns at most one result every two cycles, so when both
// banks return in the same cycle the south bank's result is held for one
// cycle and written next.
module mqe_result_merge
  import mqe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                res_valid,
  input  bank_result_t [1:0]        res_data,
  output logic                      out_valid,
  output bank_result_t              out_data
);

  logic held_valid;
  bank_result_t held;
  logic hold_next;
  bank_result_t hold_data;

  assign out_valid = held_valid || (res_valid != 2'b00);

  always_comb begin
    if (held_valid) begin
      out_data = held;
    end else if (res_valid[0]) begin
      out_data = res_data[0];
    end else begin
      out_data = res_data[1];
    end
  end

  // What is not written this cycle
  assign hold_next = held_valid ? (res_valid != 2'b00) : (res_valid == 2'b11);
  assign hold_data = (held_valid && res_valid[0]) ? res_data[0] : res_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_next) begin
      held <= hold_data;
    end
  end

  // A third result would be lost
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(held_valid && (res_valid == 2'b11)))
      else $error("result merge: both banks returned while a result was held");
    end
  end

endmodule

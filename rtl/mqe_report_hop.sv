// One hop of the report chain: a two-entry queue fed from up to eight inputs. The
// ready to each input is a registered grant, given one cycle ahead only when
// the queue will have room; grants rotate among waiting inputs, and an input
// that is transferring is granted again only when no other input waits.
module mqe_report_hop #(
  parameter int WIDTH = 128,
  parameter int INPUTS = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [INPUTS-1:0]            in_valid,
  output logic [INPUTS-1:0]            in_ready,
  input  logic [INPUTS-1:0][WIDTH-1:0] in_data,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data
);

  localparam int INDEX_BITS = (INPUTS > 4) ? 3 : 2;

  logic [INPUTS-1:0] grant;
  logic [INPUTS-1:0] grant_next;
  logic [INPUTS-1:0] transfer;
  logic [INPUTS-1:0] waiting;
  logic [INDEX_BITS-1:0] last;
  logic [INDEX_BITS-1:0] last_next;
  logic [1:0] count;
  logic [1:0] count_next;
  logic push;
  logic pop;
  logic head_from_tail;
  logic remain_empty;
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;
  logic [WIDTH-1:0] push_data;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;

  assign in_ready = grant;
  assign transfer = in_valid & grant;
  assign waiting = in_valid & ~grant;
  assign push = transfer != '0;
  assign out_valid = count != 2'd0;
  assign out_data = head;
  assign pop = out_valid && out_ready;

  // The grant is one-hot, so the data select needs no valid
  always_comb begin
    push_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      push_data = push_data | (in_data[i] & {WIDTH{grant[i]}});
    end
  end

  // Queue control
  assign head_from_tail = pop && (count == 2'd2);
  assign remain_empty = (count == 2'd0) || (pop && (count == 2'd1));
  assign head_load = head_from_tail || (remain_empty && push);
  assign tail_load = push && !remain_empty;
  assign count_next = count - {1'b0, pop} + {1'b0, push};

  // Next grant, rotating from the input after the last one granted; no grant
  // when the queue could be full next cycle
  always_comb begin
    logic found;
    grant_next = '0;
    last_next = last;
    found = 1'b0;
    if (count_next != 2'd2) begin
      for (int k = 1; k <= INPUTS; k++) begin
        for (int j = 0; j < INPUTS; j++) begin
          if (!found && waiting[j] && (last == INDEX_BITS'((j + INPUTS - k) % INPUTS))) begin
            grant_next[j] = 1'b1;
            last_next = INDEX_BITS'(j);
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        grant_next = transfer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      grant <= '0;
      last <= '0;
    end else begin
      count <= count_next;
      grant <= grant_next;
      last <= last_next;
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
    head <= head_from_tail ? tail : push_data;
  end

  always_ff @(posedge tail_clk) begin
    tail <= push_data;
  end

endmodule

// Ingress parser. Beats are registered at the west edge and handed over a
// registered-ready hop to a holding register in the middle of the spine, where
// header and entry beats are told apart and an entry beat is taken only when
// every bank it needs has a queue credit and there are free window tags for
// all its entries. A taken beat is loaded into the parse register with its
// tags, steered per lane to a bank, or marked for a DISABLED answer.
module mqe_ingress
  import mqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Message stream
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [255:0]          in_data,

  // Every bank ready and the post-reset commit landed
  input  logic                  engine_ready,
  input  logic [255:0]          maker_en,

  // Credit returns and released tags
  input  logic [BANKS-1:0]      bank_pop,
  input  logic [1:0]            tag_release,

  // Parse register
  output logic [1:0]            lane_valid,
  output logic [1:0][BANKS-1:0] lane_bank,
  output logic [1:0]            lane_disabled,
  output bank_entry_t [1:0]     lane_entry
);

  // West edge register
  logic accept_enable;
  logic west_valid;
  logic west_ready;
  logic [255:0] west_data;
  logic west_in_ready;

  // Holding register
  logic hold_valid;
  logic [255:0] hold_data;
  logic take;

  // Message state
  logic in_message;
  logic pair;
  logic enabled;
  logic [7:0] maker;
  logic [7:0] entries_left;
  logic [TAG_BITS-1:0] next_tag;
  logic [5:0] free_tags;
  logic [1:0] credits [BANKS];

  // Decision
  entry_t entry0;
  entry_t entry1;
  logic header;
  logic [BANKS-1:0] lane0_bank;
  logic [BANKS-1:0] lane1_bank;
  logic [BANKS-1:0] bank_ok;
  logic [BANKS-1:0] need_two;
  logic [BANKS-1:0] need_any;
  logic tags_one;
  logic tags_two;
  logic tags_ok;
  logic take_entries;
  logic [5:0] free_after_release;

  // West edge register, with the port held off until the engine is ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= engine_ready;
    end
  end

  assign in_ready = west_in_ready && accept_enable;

  mqe_skid_buffer #(.WIDTH(256)) u_west (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid && accept_enable),
    .in_ready(west_in_ready),
    .in_data(in_data),
    .out_valid(west_valid),
    .out_ready(west_ready),
    .out_data(west_data)
  );

  // Holding register in the middle of the spine
  mqe_skid_buffer #(.WIDTH(256)) u_hold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(west_valid),
    .in_ready(west_ready),
    .in_data(west_data),
    .out_valid(hold_valid),
    .out_ready(take),
    .out_data(hold_data)
  );

  // Lane steering
  assign entry0 = entry_t'(hold_data[127:0]);
  assign entry1 = entry_t'(hold_data[255:128]);
  assign header = !in_message;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lane0_bank[b] = enabled && (entry0.series[2:0] == b[2:0]);
      lane1_bank[b] = enabled && pair && (entry1.series[2:0] == b[2:0]);
    end
  end

  // Credits: a credit returned last cycle counts now
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      need_two[b] = lane0_bank[b] && lane1_bank[b];
      need_any[b] = lane0_bank[b] || lane1_bank[b];
      if (need_two[b]) begin
        bank_ok[b] = (credits[b] == 2'd2) || ((credits[b] == 2'd1) && bank_pop[b]);
      end else if (need_any[b]) begin
        bank_ok[b] = (credits[b] != 2'd0) || bank_pop[b];
      end else begin
        bank_ok[b] = 1'b1;
      end
    end
  end

  // Tags: tags released last cycle count now
  assign tags_one = (free_tags != 6'd0) || (tag_release != 2'd0);
  assign tags_two = (free_tags[5:1] != 5'd0) || ((free_tags != 6'd0) && (tag_release != 2'd0)) || (tag_release == 2'd2);
  assign tags_ok = pair ? tags_two : tags_one;

  assign take_entries = hold_valid && !header && (&bank_ok) && tags_ok;
  assign take = (hold_valid && header) || take_entries;

  // Message state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_message <= 1'b0;
      pair <= 1'b0;
      entries_left <= 8'd0;
    end else if (take && header) begin
      in_message <= hold_data[15:8] != 8'd0;
      pair <= hold_data[15:9] != 7'd0;
      entries_left <= hold_data[15:8];
    end else if (take_entries) begin
      in_message <= entries_left > 8'd2;
      pair <= entries_left[7:2] != 6'd0;
      entries_left <= {entries_left[7:1] - 7'd1, entries_left[0]};
    end
  end

  // The enable is looked up once, from the header
  always_ff @(posedge clk) begin
    if (take && header) begin
      maker <= hold_data[7:0];
      enabled <= maker_en[hold_data[7:0]];
    end
  end

  // Tag allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= '0;
    end else if (take_entries) begin
      next_tag <= next_tag + (pair ? 5'd2 : 5'd1);
    end
  end

  // The sum is formed ahead of the late take decision
  assign free_after_release = free_tags + {4'd0, tag_release};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_tags <= 6'd32;
    end else if (take_entries) begin
      free_tags <= free_after_release - (pair ? 6'd2 : 6'd1);
    end else begin
      free_tags <= free_after_release;
    end
  end

  // Credit counters
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        credits[b] <= 2'd2;
      end else begin
        credits[b] <= credits[b] + {1'b0, bank_pop[b]} - (take_entries ? {need_two[b], need_any[b] && !need_two[b]} : 2'd0);
      end
    end
  end

  // Parse register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 2'b00;
      lane_bank <= '0;
      lane_disabled <= 2'b00;
    end else begin
      lane_valid[0] <= take_entries;
      lane_valid[1] <= take_entries && pair;
      lane_bank[0] <= take_entries ? lane0_bank : '0;
      lane_bank[1] <= take_entries ? lane1_bank : '0;
      lane_disabled[0] <= take_entries && !enabled;
      lane_disabled[1] <= take_entries && !enabled && pair;
    end
  end

  always_ff @(posedge clk) begin
    lane_entry[0].tag <= next_tag;
    lane_entry[0].maker <= maker;
    lane_entry[0].entry <= entry0;
    lane_entry[1].tag <= next_tag + 5'd1;
    lane_entry[1].maker <= maker;
    lane_entry[1].entry <= entry1;
  end

endmodule

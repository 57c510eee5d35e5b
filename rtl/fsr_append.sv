// Append engine

module fsr_append
  import fsr_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  input  logic                              quad_valid,
  output logic                              quad_ready,
  input  logic [QUAD_BITS-1:0]              quad_data,
  input  logic                              quad_last,
  output logic                              taken,

  input  logic [1:0]                        buffer_sorting,
  input  logic [1:0]                        buffer_free,
  input  logic [9:0]                        sort_tag,
  input  logic [BANKS-1:0][PIXELS-1:0]      sort_map,
  input  logic                              sort_map_stale,
  output logic                              open,
  output logic                              close,
  output logic                              close_full,
  output logic                              target,
  output logic [9:0]                        tag,
  output logic [BANKS-1:0]                  append_set,
  output logic [5:0]                        index,
  output logic [PIXELS-1:0]                 index_onehot,

  output logic [1:0][BANKS-1:0]             table_read_enable,
  input  logic [1:0][BANKS-1:0][63:0]       table_read_data,
  output logic [1:0][BANKS-1:0]             write_enable,
  output logic [5:0]                        write_index,
  output logic [BANKS-1:0]                  write_first,
  output logic [BANKS-1:0][63:0]            table_write_data,
  output logic [BANKS-1:0][7:0]             node_write_address,
  output logic [BANKS-1:0][63:0]            node_write_data
);

  logic                          skid_valid;
  logic [QUAD_BITS:0]            skid_entry;
  logic                          a0_valid;
  logic [QUAD_BITS:0]            a0_entry;
  logic                          a0_free;
  logic                          a0_last;
  logic [15:0]                   coverage;
  logic                          pass_open;
  logic                          tag_match;
  logic                          continuing;
  logic                          opening;
  logic                          fits;
  logic                          go;
  logic [QUAD_BITS:0]            next_entry;
  logic [BANKS-1:0]              covered;
  logic [BANKS-1:0]              mapped;
  logic [BANKS-1:0]              sealed_bit;
  logic [BANKS-1:0]              none_free;
  logic [BANKS-1:0]              one_free;
  logic [BANKS-1:0]              slot;
  logic [BANKS-1:0]              seal;
  logic [BANKS-1:0][1:0]         allocation;
  logic                          pass_fresh;
  logic [BANKS-1:0][8:0]         next_node_q;
  logic [BANKS-1:0][8:0]         next_node;
  logic [BANKS-1:0][PIXELS-1:0]  sealed_q;
  logic [BANKS-1:0][PIXELS-1:0]  sealed;

  logic [BANKS-1:0]              a1_write;
  logic [BANKS-1:0]              a1_first;
  logic [BANKS-1:0]              a1_forward;
  logic [BANKS-1:0][7:0]         a1_head;
  logic [BANKS-1:0][7:0]         a1_next;
  logic [5:0]                    a1_index;
  logic                          a1_buffer;
  logic [15:0]                   a1_coverage;
  logic [23:0]                   a1_prim;
  logic [15:0]                   a1_attr;
  logic [BANKS-1:0][63:0]        a1_table_word;
  logic [BANKS-1:0][7:0]         old_tail;
  logic [BANKS-1:0][8:0]         old_count;
  logic [BANKS-1:0][8:0]         new_count;
  logic [BANKS-1:0][7:0]         a2_tail;
  logic [BANKS-1:0][8:0]         a2_count;

  // Input register with one skid entry
  // quad_ready comes straight from the skid flag, so A0 can wait without a
  // combinational path back to the port.
  assign quad_ready = ~skid_valid & reset_n;
  assign taken = quad_valid & quad_ready;
  assign a0_free = ~a0_valid | go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      a0_valid <= 1'b0;
    end else begin
      skid_valid <= ~a0_free & (skid_valid | taken);
      if (a0_free) begin
        a0_valid <= skid_valid | taken;
      end
    end
  end

  // Decode the pixel index on the way in
  // The one-hot index turns each map lookup into an AND-OR and keeps the
  // index bits from fanning out to every map bit on the A0 fit path.
  assign next_entry = skid_valid ? skid_entry : {quad_last, quad_data};

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_entry <= {quad_last, quad_data};
    end
    if (a0_free) begin
      a0_entry <= next_entry;
      index_onehot <= 64'd1 << next_entry[QUAD_Y_MSB:QUAD_X_LSB];
    end
  end

  // A0 fields
  assign a0_last = a0_entry[QUAD_BITS];
  assign tag = a0_entry[QUAD_BIN_MSB:QUAD_BIN_LSB];
  assign index = a0_entry[QUAD_Y_MSB:QUAD_X_LSB];
  assign coverage = a0_entry[QUAD_COVERAGE_MSB:QUAD_COVERAGE_LSB];

  // Choose the pass
  // A quad of another bin only closes the pass here and opens the next one
  // a cycle later, so that at most one pass closes at an edge.
  assign pass_open = |buffer_sorting;
  assign tag_match = sort_tag == tag;
  assign continuing = pass_open & tag_match;
  assign opening = ~pass_open & (|buffer_free);
  assign target = pass_open ? buffer_sorting[1] : ~buffer_free[0];

  // Append all or nothing
  assign fits = &(~covered | slot);
  assign go = a0_valid & (opening | continuing) & fits;
  assign append_set = go ? covered : '0;
  assign open = a0_valid & opening;
  assign close_full = a0_valid & continuing & ~fits;
  assign close = (a0_valid & pass_open & ~tag_match) | close_full | (go & a0_last);

  // Drop the closed pass's allocation state a cycle late
  // Clearing the free-node counts and sealed maps on the close edge itself
  // would hang their whole fanout on the end of the A0 fit decision, so the
  // flops are masked for the one cycle after a close instead.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_fresh <= 1'b0;
    end else begin
      pass_fresh <= close;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank

    // Find a slot
    assign next_node[b] = pass_fresh ? 9'd0 : next_node_q[b];
    assign sealed[b] = pass_fresh ? '0 : sealed_q[b];
    assign covered[b] = |coverage[4*b +: 4];
    assign mapped[b] = (|(sort_map[b] & index_onehot)) & ~sort_map_stale;
    assign sealed_bit[b] = (|(sealed_q[b] & index_onehot)) & ~pass_fresh;
    assign none_free[b] = next_node[b][8];
    assign one_free[b] = next_node[b] == 9'd255;
    assign slot[b] = mapped[b] ? ~sealed_bit[b] : ~none_free[b];
    assign seal[b] = mapped[b] ? none_free[b] : one_free[b];
    assign allocation[b] = mapped[b] ? {1'b0, ~none_free[b]} : (one_free[b] ? 2'd1 : 2'd2);

    // Allocate nodes and seal pixels
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        next_node_q[b] <= 9'd0;
        sealed_q[b] <= '0;
      end else if (append_set[b]) begin
        next_node_q[b] <= next_node[b] + 9'(allocation[b]);
        sealed_q[b] <= seal[b] ? sealed[b] | index_onehot : sealed[b];
      end else begin
        next_node_q[b] <= next_node[b];
        sealed_q[b] <= sealed[b];
      end
    end

    // Read the pixel tables
    assign table_read_enable[0][b] = a0_valid & covered[b] & (opening | continuing) & ~target;
    assign table_read_enable[1][b] = a0_valid & covered[b] & (opening | continuing) & target;

    // Stage A0 into A1
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        a1_write[b] <= 1'b0;
      end else begin
        a1_write[b] <= append_set[b];
      end
    end

    always_ff @(posedge clk) begin
      a1_first[b] <= ~mapped[b];
      a1_head[b] <= next_node[b][7:0];
      a1_next[b] <= mapped[b] ? next_node[b][7:0] : next_node[b][7:0] + 8'd1;
      a1_forward[b] <= a1_write[b] & (a1_index == index);
    end

    // A1: take the tail, forwarding the write of the quad ahead
    // The quad one ahead writes its table word on the edge that returns this
    // read, so its tail and count come from A2 instead of the table.
    assign a1_table_word[b] = a1_buffer ? table_read_data[1][b] : table_read_data[0][b];
    assign old_tail[b] = a1_forward[b] ? a2_tail[b] : a1_table_word[b][TABLE_TAIL_MSB:TABLE_TAIL_LSB];
    assign old_count[b] = a1_forward[b] ? a2_count[b] : a1_table_word[b][TABLE_COUNT_MSB:TABLE_COUNT_LSB];
    assign new_count[b] = a1_first[b] ? 9'd1 : old_count[b] + 9'd1;

    // Write the node and the table word
    assign write_enable[0][b] = a1_write[b] & ~a1_buffer;
    assign write_enable[1][b] = a1_write[b] & a1_buffer;
    assign node_write_address[b] = a1_first[b] ? a1_head[b] : old_tail[b];
    assign node_write_data[b] = {a1_prim, a1_attr, a1_coverage[4*b +: 4], a1_next[b], 12'd0};
    assign table_write_data[b] = {a1_head[b], a1_next[b], new_count[b], 39'd0};

    // Keep the written tail and count for forwarding
    always_ff @(posedge clk) begin
      a2_tail[b] <= a1_next[b];
      a2_count[b] <= new_count[b];
    end

  end

  always_ff @(posedge clk) begin
    a1_index <= index;
    a1_buffer <= target;
    a1_coverage <= coverage;
    a1_prim <= a0_entry[QUAD_PRIM_MSB:QUAD_PRIM_LSB];
    a1_attr <= a0_entry[QUAD_ATTR_MSB:QUAD_ATTR_LSB];
  end

  assign write_index = a1_index;
  assign write_first = a1_first;

endmodule

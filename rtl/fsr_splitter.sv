// Rasterizer splitter

module fsr_splitter (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             rast_valid,
  output logic             rast_ready,
  input  logic [3:0]       rast_lane_valid,
  input  logic [3:0]       rast_last,
  input  logic [287:0]     rast_quad,

  input  logic [3:0]       fifo_full,
  input  logic [3:0]       fifo_almost_full,
  output logic [3:0]       push,
  output logic [3:0][72:0] push_entry
);

  logic             ready_q;

  logic [3:0]       input_lanes;
  logic [3:0]       input_last;
  logic [3:0][71:0] input_quad;
  logic [3:0][1:0]  input_owner;
  logic [3:0][3:0]  input_match;

  logic [3:0]       beat_lanes;
  logic [3:0]       beat_last;
  logic [3:0][71:0] beat_quad;
  logic [3:0][1:0]  beat_owner;
  logic [3:0][3:0]  beat_match;

  logic [3:0]       blocked;
  logic [3:0][3:0]  select;
  logic [3:0]       send;
  logic [3:0]       remaining;
  logic             move;

  logic [3:0]       room_next;
  logic [3:0]       lanes_next;
  logic [3:0][1:0]  owner_next;
  logic [3:0][3:0]  match_next;
  logic [3:0]       lane_clear_next;
  logic             input_full_next;
  logic             ready_next;

  // Find each lane's owner slice, {bin_y[0], bin_x[0]}
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      input_owner[n] = {input_quad[n][67], input_quad[n][62]};
      beat_owner[n] = {beat_quad[n][67], beat_quad[n][62]};
    end
  end

  // Mark earlier lanes of the same owner
  // Bit i of match[n] is set when lane i < n goes to the same slice as lane n.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 4; i++) begin
        input_match[n][i] = (i < n) && (input_owner[i] == input_owner[n]);
      end
    end
  end

  // Send the oldest pending lane of each owner
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      blocked[n] = |(beat_match[n] & beat_lanes);
      send[n] = beat_lanes[n] & ~blocked[n] & ~fifo_full[beat_owner[n]];
    end
  end

  assign remaining = beat_lanes & ~send;
  assign move = (remaining == 4'b0000);

  // Select the lane that each FIFO takes
  // The data select ignores the full flags, so that only push waits on them.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        select[k][n] = beat_lanes[n] & ~blocked[n] & (beat_owner[n] == 2'(k));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      push[k] = |(select[k] & send);
      push_entry[k] = '0;
      for (int n = 0; n < 4; n++) begin
        push_entry[k] = push_entry[k] | ({73{select[k][n]}} & {beat_last[n], beat_quad[n]});
      end
    end
  end

  // Register the rasterizer beat
  // ready_q is only high when this register is empty or moves on at the same
  // edge, so it loads without looking at its own state.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      input_quad <= rast_quad;
      input_last <= rast_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_lanes <= 4'b0000;
    end else if (ready_q) begin
      input_lanes <= rast_valid ? rast_lane_valid : 4'b0000;
    end else if (move) begin
      input_lanes <= 4'b0000;
    end
  end

  // Move the beat on once every lane has gone
  always_ff @(posedge clk) begin
    if (move) begin
      beat_quad <= input_quad;
      beat_last <= input_last;
      beat_match <= input_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_lanes <= 4'b0000;
    end else if (move) begin
      beat_lanes <= input_lanes;
    end else begin
      beat_lanes <= remaining;
    end
  end

  // Predict whether the next beat drains in one cycle
  // A FIFO counts as having room next cycle only if it has room after this
  // cycle's push without any pop, because quad_ready arrives late from the
  // slice. The prediction can therefore fail safe but never wrongly succeed.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room_next[k] = ~fifo_full[k] & ~(fifo_almost_full[k] & push[k]);
    end
  end

  assign lanes_next = move ? input_lanes : remaining;
  assign owner_next = move ? input_owner : beat_owner;
  assign match_next = move ? input_match : beat_match;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lane_clear_next[n] = ~lanes_next[n] | (~|(match_next[n] & lanes_next) & room_next[owner_next[n]]);
    end
  end

  // Raise ready when the input register will be free next cycle
  assign input_full_next = (rast_valid & ready_q) | ((input_lanes != 4'b0000) & ~move);
  assign ready_next = ~input_full_next | (&lane_clear_next);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Hold ready low in reset
  assign rast_ready = ready_q & reset_n;

endmodule

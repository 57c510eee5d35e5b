// Bin buffer control

module fsr_buffer_control
  import fsr_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  input  logic                              open,
  input  logic                              close,
  input  logic                              close_full,
  input  logic                              target,
  input  logic [9:0]                        tag,
  input  logic [2:0]                        cfg_wave_beats,
  input  logic [BANKS-1:0]                  append_set,
  input  logic [PIXELS-1:0]                 index_onehot,

  input  logic [BANKS-1:0]                  dispatch_pick,
  input  logic [BANKS-1:0][PIXELS-1:0]      dispatch_clear,
  input  logic                              dispatch_finish,
  output logic                              dispatch_start,

  output logic [1:0]                        buffer_sorting,
  output logic [1:0]                        buffer_free,
  output logic [1:0]                        buffer_dispatching,
  output logic [BANKS-1:0][PIXELS-1:0]      sort_map,
  output logic                              sort_map_stale,
  output logic [BANKS-1:0][PIXELS-1:0]      dispatch_map,
  output logic [9:0]                        sort_tag,
  output logic [9:0]                        dispatch_tag,
  output logic [2:0]                        dispatch_beats,
  output logic                              dispatch_bin_end,
  output logic [BANKS-1:0]                  remaining_zero,
  output logic [BANKS-1:0]                  remaining_one
);

  logic [1:0]                  buffer_closed;
  logic [1:0][9:0]             buffer_tag;
  logic [1:0][2:0]             buffer_beats;
  logic [1:0]                  buffer_bin_end;
  logic [BANKS-1:0][PIXELS-1:0] sort_map_live;
  logic [BANKS-1:0][8:0]       sort_remaining_q;
  logic [BANKS-1:0][8:0]       sort_remaining;
  logic [BANKS-1:0][8:0]       dispatch_remaining;
  logic                        move_pending;
  logic                        move_waiting;
  logic                        move;
  logic                        dispatch_buffer;
  logic [1:0]                  open_buffer;
  logic [1:0]                  close_buffer;
  logic [1:0]                  start_buffer;
  logic [1:0]                  finish_buffer;

  // Decode the role changes
  // A closed buffer is taken for dispatch one edge after it closes, when the
  // last quad's writes have landed, and at the earliest on the edge at which
  // the previous pass's last table write lands.
  assign dispatch_start = (|buffer_closed) & (~|buffer_dispatching | dispatch_finish);
  assign dispatch_buffer = buffer_dispatching[1];

  for (genvar x = 0; x < 2; x++) begin : gen_role
    assign open_buffer[x] = open & (target == 1'(x));
    assign close_buffer[x] = close & (target == 1'(x));
    assign start_buffer[x] = dispatch_start & (buffer_closed[1] == 1'(x));
    assign finish_buffer[x] = dispatch_finish & buffer_dispatching[x];
  end

  // Step each buffer through its roles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_sorting <= 2'b00;
      buffer_closed <= 2'b00;
      buffer_dispatching <= 2'b00;
    end else begin
      buffer_sorting <= (buffer_sorting | open_buffer) & ~close_buffer;
      buffer_closed <= (buffer_closed | close_buffer) & ~start_buffer;
      buffer_dispatching <= (buffer_dispatching | start_buffer) & ~finish_buffer;
    end
  end

  assign buffer_free = ~(buffer_sorting | buffer_closed | buffer_dispatching);

  // Keep each pass's bin, wave size and end reason
  for (genvar x = 0; x < 2; x++) begin : gen_pass
    always_ff @(posedge clk) begin
      if (open_buffer[x]) begin
        buffer_tag[x] <= tag;
        buffer_beats[x] <= cfg_wave_beats;
      end
      if (close_buffer[x]) begin
        buffer_bin_end[x] <= ~close_full;
      end
    end
  end

  assign sort_tag = buffer_sorting[1] ? buffer_tag[1] : buffer_tag[0];
  assign dispatch_tag = dispatch_buffer ? buffer_tag[1] : buffer_tag[0];
  assign dispatch_beats = dispatch_buffer ? buffer_beats[1] : buffer_beats[0];
  assign dispatch_bin_end = dispatch_buffer ? buffer_bin_end[1] : buffer_bin_end[0];

  // Hand the maps over with the pass
  // Valid maps and fragment counts exist once for the sorting side and once
  // for the dispatch side, not per buffer, so that neither engine selects
  // its map by buffer. A pass that closes while the dispatch side is free
  // moves there one edge after its close, the edge at which its dispatch
  // starts, and the sorting side reads as empty in between. A pass that
  // closes while another is dispatched waits in the sorting side and moves
  // on the edge at which that dispatch ends. The append engine cannot open
  // a pass meanwhile, because no buffer is free.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      move_pending <= 1'b0;
    end else begin
      move_pending <= close & ~|buffer_closed & (~|buffer_dispatching | dispatch_finish);
    end
  end

  assign move_waiting = dispatch_finish & (|buffer_closed);
  assign move = move_pending | move_waiting;
  assign sort_map_stale = move_pending;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank

    // Mark pixels that hold fragments
    assign sort_map_live[b] = move_pending ? '0 : sort_map[b];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sort_map[b] <= '0;
      end else if (move_waiting) begin
        sort_map[b] <= '0;
      end else if (append_set[b]) begin
        sort_map[b] <= sort_map_live[b] | index_onehot;
      end else begin
        sort_map[b] <= sort_map_live[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        dispatch_map[b] <= '0;
      end else if (move) begin
        dispatch_map[b] <= sort_map[b];
      end else begin
        dispatch_map[b] <= dispatch_map[b] & ~dispatch_clear[b];
      end
    end

    // Count fragments not yet picked
    assign sort_remaining[b] = move_pending ? 9'd0 : sort_remaining_q[b];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sort_remaining_q[b] <= 9'd0;
      end else if (move_waiting) begin
        sort_remaining_q[b] <= 9'd0;
      end else begin
        sort_remaining_q[b] <= sort_remaining[b] + 9'(append_set[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        dispatch_remaining[b] <= 9'd0;
      end else if (move) begin
        dispatch_remaining[b] <= sort_remaining_q[b];
      end else begin
        dispatch_remaining[b] <= dispatch_remaining[b] - 9'(dispatch_pick[b]);
      end
    end

    assign remaining_zero[b] = dispatch_remaining[b] == 9'd0;
    assign remaining_one[b] = dispatch_remaining[b] == 9'd1;

  end

endmodule

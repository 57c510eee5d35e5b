// Sorter slice

module fsr_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [71:0]  quad_data,
  input  logic         quad_last,

  input  logic [2:0]   cfg_wave_beats,

  output logic         event_quad,
  output logic [2:0]   event_fragments,
  output logic         event_wave,
  output logic         event_bin,
  output logic         event_bin_full,

  output logic         wave_valid,
  input  logic         wave_ready,
  output logic [211:0] wave_data,
  output logic [9:0]   wave_bin,
  output logic         wave_last,
  output logic         wave_bin_last,

  input  logic [256:0] wb_in,
  output logic [256:0] wb_out
);

  import fsr_pkg::*;

  logic                              reset_n_q;

  logic                              taken;
  logic                              open;
  logic                              close;
  logic                              close_full;
  logic                              target;
  logic [9:0]                        tag;
  logic [BANKS-1:0]                  append_set;
  logic [5:0]                        index;
  logic [PIXELS-1:0]                 index_onehot;
  logic [1:0][BANKS-1:0]             append_read_enable;
  logic [1:0][BANKS-1:0]             append_write_enable;
  logic [5:0]                        append_write_index;
  logic [BANKS-1:0]                  append_first;
  logic [BANKS-1:0][63:0]            append_table_data;
  logic [BANKS-1:0][7:0]             append_node_address;
  logic [BANKS-1:0][63:0]            append_node_data;

  logic [1:0]                        buffer_sorting;
  logic [1:0]                        buffer_free;
  logic [1:0]                        buffer_dispatching;
  logic [BANKS-1:0][PIXELS-1:0]      sort_map;
  logic                              sort_map_stale;
  logic [BANKS-1:0][PIXELS-1:0]      dispatch_map;
  logic [9:0]                        sort_tag;
  logic [9:0]                        dispatch_tag;
  logic [2:0]                        dispatch_beats;
  logic                              dispatch_bin_end;
  logic [BANKS-1:0]                  remaining_zero;
  logic [BANKS-1:0]                  remaining_one;

  logic                              dispatch_start;
  logic                              dispatch_finish;
  logic [BANKS-1:0]                  dispatch_pick;
  logic [BANKS-1:0][PIXELS-1:0]      dispatch_clear;
  logic [BANKS-1:0]                  dispatch_read_enable;
  logic [BANKS-1:0][5:0]             dispatch_read_address;
  logic [BANKS-1:0]                  dispatch_node_enable;
  logic [BANKS-1:0][7:0]             dispatch_node_address;
  logic [BANKS-1:0]                  dispatch_write_enable;
  logic [BANKS-1:0][5:0]             dispatch_write_address;
  logic [BANKS-1:0][63:0]            dispatch_table_data;

  logic [1:0][BANKS-1:0][63:0]       table_read_data;
  logic [1:0][BANKS-1:0][63:0]       node_read_data;

  logic                              push;
  logic [WAVE_BITS-1:0]              push_data;
  logic                              push_last;
  logic                              push_pass_last;
  logic                              pop;
  logic [2:0]                        pop_fragments;

  // Register the reset once
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Append engine
  fsr_append u_append (
    .clk                (clk),
    .reset_n            (reset_n_q),
    .quad_valid         (quad_valid),
    .quad_ready         (quad_ready),
    .quad_data          (quad_data),
    .quad_last          (quad_last),
    .taken              (taken),
    .buffer_sorting     (buffer_sorting),
    .buffer_free        (buffer_free),
    .sort_tag           (sort_tag),
    .sort_map           (sort_map),
    .sort_map_stale     (sort_map_stale),
    .open               (open),
    .close              (close),
    .close_full         (close_full),
    .target             (target),
    .tag                (tag),
    .append_set         (append_set),
    .index              (index),
    .index_onehot       (index_onehot),
    .table_read_enable  (append_read_enable),
    .table_read_data    (table_read_data),
    .write_enable       (append_write_enable),
    .write_index        (append_write_index),
    .write_first        (append_first),
    .table_write_data   (append_table_data),
    .node_write_address (append_node_address),
    .node_write_data    (append_node_data)
  );

  // Buffer roles, valid maps and fragment counts
  fsr_buffer_control u_buffer_control (
    .clk                (clk),
    .reset_n            (reset_n_q),
    .open               (open),
    .close              (close),
    .close_full         (close_full),
    .target             (target),
    .tag                (tag),
    .cfg_wave_beats     (cfg_wave_beats),
    .append_set         (append_set),
    .index_onehot       (index_onehot),
    .dispatch_pick      (dispatch_pick),
    .dispatch_clear     (dispatch_clear),
    .dispatch_finish    (dispatch_finish),
    .dispatch_start     (dispatch_start),
    .buffer_sorting     (buffer_sorting),
    .buffer_free        (buffer_free),
    .buffer_dispatching (buffer_dispatching),
    .sort_map           (sort_map),
    .sort_map_stale     (sort_map_stale),
    .dispatch_map       (dispatch_map),
    .sort_tag           (sort_tag),
    .dispatch_tag       (dispatch_tag),
    .dispatch_beats     (dispatch_beats),
    .dispatch_bin_end   (dispatch_bin_end),
    .remaining_zero     (remaining_zero),
    .remaining_one      (remaining_one)
  );

  // Node banks and pixel tables of buffers A and B
  for (genvar x = 0; x < 2; x++) begin : gen_buffer
    for (genvar b = 0; b < BANKS; b++) begin : gen_bank
      fsr_buffer_bank u_bank (
        .clk                    (clk),
        .dispatch_owner         (buffer_dispatching[x]),
        .append_read_enable     (append_read_enable[x][b]),
        .append_read_address    (index),
        .append_write_enable    (append_write_enable[x][b]),
        .append_write_address   (append_write_index),
        .append_first           (append_first[b]),
        .append_table_data      (append_table_data[b]),
        .append_node_address    (append_node_address[b]),
        .append_node_data       (append_node_data[b]),
        .dispatch_read_enable   (dispatch_read_enable[b]),
        .dispatch_read_address  (dispatch_read_address[b]),
        .dispatch_node_enable   (dispatch_node_enable[b]),
        .dispatch_node_address  (dispatch_node_address[b]),
        .dispatch_write_enable  (dispatch_write_enable[b]),
        .dispatch_write_address (dispatch_write_address[b]),
        .dispatch_table_data    (dispatch_table_data[b]),
        .table_read_data        (table_read_data[x][b]),
        .node_read_data         (node_read_data[x][b])
      );
    end
  end

  // Dispatch engine
  fsr_dispatch u_dispatch (
    .clk                 (clk),
    .reset_n             (reset_n_q),
    .start               (dispatch_start),
    .buffer              (buffer_dispatching[1]),
    .wave_beats          (dispatch_beats),
    .remaining_zero      (remaining_zero),
    .remaining_one       (remaining_one),
    .valid_map           (dispatch_map),
    .pick                (dispatch_pick),
    .valid_clear         (dispatch_clear),
    .finish              (dispatch_finish),
    .table_read_enable   (dispatch_read_enable),
    .table_read_address  (dispatch_read_address),
    .table_read_data     (table_read_data),
    .node_read_enable    (dispatch_node_enable),
    .node_read_address   (dispatch_node_address),
    .node_read_data      (node_read_data),
    .table_write_enable  (dispatch_write_enable),
    .table_write_address (dispatch_write_address),
    .table_write_data    (dispatch_table_data),
    .pop                 (pop),
    .push                (push),
    .push_data           (push_data),
    .push_last           (push_last),
    .push_pass_last      (push_pass_last)
  );

  // Output queue
  fsr_wave_queue u_wave_queue (
    .clk           (clk),
    .reset_n       (reset_n_q),
    .push          (push),
    .push_data     (push_data),
    .push_bin      (dispatch_tag),
    .push_last     (push_last),
    .push_bin_last (push_pass_last & dispatch_bin_end),
    .wave_valid    (wave_valid),
    .wave_ready    (wave_ready),
    .wave_data     (wave_data),
    .wave_bin      (wave_bin),
    .wave_last     (wave_last),
    .wave_bin_last (wave_bin_last),
    .pop           (pop)
  );

  // Count the lanes of a transferred beat
  assign pop_fragments = 3'(wave_data[LANE_BITS*0 + LANE_VALID])
                       + 3'(wave_data[LANE_BITS*1 + LANE_VALID])
                       + 3'(wave_data[LANE_BITS*2 + LANE_VALID])
                       + 3'(wave_data[LANE_BITS*3 + LANE_VALID]);

  // Register the events
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      event_quad <= 1'b0;
      event_fragments <= 3'd0;
      event_wave <= 1'b0;
      event_bin <= 1'b0;
      event_bin_full <= 1'b0;
    end else begin
      event_quad <= taken;
      event_fragments <= pop ? pop_fragments : 3'd0;
      event_wave <= pop & wave_last;
      event_bin <= close;
      event_bin_full <= close_full;
    end
  end

  // Writeback register
  fsr_writeback u_writeback (
    .clk     (clk),
    .scan_en (scan_en),
    .wb_in   (wb_in),
    .wb_out  (wb_out)
  );

endmodule

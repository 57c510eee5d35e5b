// Dispatch engine

module fsr_dispatch
  import fsr_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  input  logic                              start,
  input  logic                              buffer,
  input  logic [2:0]                        wave_beats,
  input  logic [BANKS-1:0]                  remaining_zero,
  input  logic [BANKS-1:0]                  remaining_one,
  input  logic [BANKS-1:0][PIXELS-1:0]      valid_map,
  output logic [BANKS-1:0]                  pick,
  output logic [BANKS-1:0][PIXELS-1:0]      valid_clear,
  output logic                              finish,

  output logic [BANKS-1:0]                  table_read_enable,
  output logic [BANKS-1:0][5:0]             table_read_address,
  input  logic [1:0][BANKS-1:0][63:0]       table_read_data,
  output logic [BANKS-1:0]                  node_read_enable,
  output logic [BANKS-1:0][7:0]             node_read_address,
  input  logic [1:0][BANKS-1:0][63:0]       node_read_data,
  output logic [BANKS-1:0]                  table_write_enable,
  output logic [BANKS-1:0][5:0]             table_write_address,
  output logic [BANKS-1:0][63:0]            table_write_data,

  input  logic                              pop,
  output logic                              push,
  output logic [WAVE_BITS-1:0]              push_data,
  output logic                              push_last,
  output logic                              push_pass_last
);

  logic [BANKS-1:0] any;
  logic             issuing;
  logic [2:0]       beat_index;
  logic [2:0]       outstanding;
  logic             empty_pass;
  logic             issue;
  logic             pass_last;
  logic             wave_last;
  logic             d1_beat;
  logic             d1_wave_last;
  logic             d1_pass_last;
  logic             d2_beat;
  logic             d2_wave_last;
  logic             d2_pass_last;
  logic             wave_starved;

  // Bank lanes
  for (genvar b = 0; b < BANKS; b++) begin : gen_lane
    fsr_dispatch_lane #(
      .BANK (2'(b))
    ) u_lane (
      .clk                 (clk),
      .reset_n             (reset_n),
      .valid_map           (valid_map[b]),
      .issue               (issue),
      .d1_wave_last        (d1_wave_last),
      .wave_starved        (wave_starved),
      .any                 (any[b]),
      .pick                (pick[b]),
      .table_read_enable   (table_read_enable[b]),
      .table_read_address  (table_read_address[b]),
      .table_read_data     (buffer ? table_read_data[1][b] : table_read_data[0][b]),
      .node_read_enable    (node_read_enable[b]),
      .node_read_address   (node_read_address[b]),
      .node_read_data      (buffer ? node_read_data[1][b] : node_read_data[0][b]),
      .table_write_enable  (table_write_enable[b]),
      .table_write_address (table_write_address[b]),
      .table_write_data    (table_write_data[b]),
      .valid_clear         (valid_clear[b]),
      .lane                (push_data[LANE_BITS*b +: LANE_BITS])
    );
  end

  // Decide the beat
  // A bank whose only remaining fragment is picked now ends with this beat,
  // so the pass ends when every bank is empty after the picks.
  assign empty_pass = &remaining_zero;
  assign issue = issuing & ~outstanding[2] & ((|any) | empty_pass);
  assign pass_last = &(remaining_zero | (remaining_one & any));
  assign wave_last = pass_last | (beat_index == wave_beats);

  // End a short wave
  // A wave that has not reached its beat count ends only when no lane has a
  // valid pixel outside it. That is decided when the wave's newest beat is in
  // D2: no later beat has been issued, and every pixel popped in the wave
  // before has landed its table write, so any pixel still valid and outside
  // the wave would be eligible now. The beat in D2 then carries wave_last.
  assign wave_starved = d2_beat & ~d2_wave_last & ~d1_beat & ~|any;

  // Run the pass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
    end else if (issue && pass_last) begin
      issuing <= 1'b0;
    end
  end

  // Count beats in the wave
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= 3'd0;
    end else if (issue) begin
      beat_index <= wave_last ? 3'd0 : beat_index + 3'd1;
    end else if (wave_starved) begin
      beat_index <= 3'd0;
    end
  end

  // Count queue credits in use
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + 3'(issue) - 3'(pop);
    end
  end

  // Stage the beat flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d1_beat <= 1'b0;
      d1_wave_last <= 1'b0;
      d1_pass_last <= 1'b0;
      d2_beat <= 1'b0;
      d2_wave_last <= 1'b0;
      d2_pass_last <= 1'b0;
    end else begin
      d1_beat <= issue;
      d1_wave_last <= issue & wave_last;
      d1_pass_last <= issue & pass_last;
      d2_beat <= d1_beat;
      d2_wave_last <= d1_wave_last;
      d2_pass_last <= d1_pass_last;
    end
  end

  assign push = d2_beat;
  assign push_last = d2_wave_last | wave_starved;
  assign push_pass_last = d2_pass_last;
  assign finish = d2_pass_last;

endmodule

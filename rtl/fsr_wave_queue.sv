// Wave output queue

module fsr_wave_queue
  import fsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 push,
  input  logic [WAVE_BITS-1:0] push_data,
  input  logic [9:0]           push_bin,
  input  logic                 push_last,
  input  logic                 push_bin_last,

  output logic                 wave_valid,
  input  logic                 wave_ready,
  output logic [WAVE_BITS-1:0] wave_data,
  output logic [9:0]           wave_bin,
  output logic                 wave_last,
  output logic                 wave_bin_last,
  output logic                 pop
);

  logic [WAVE_BITS-1:0]      data_entry [4];
  logic [9:0]                bin_entry [4];
  logic [3:0]                last_entry;
  logic [3:0]                bin_last_entry;
  logic [2:0]                write_pointer;
  logic [2:0]                read_pointer;

  // Pointers with a wrap bit
  // The dispatch engine holds a credit for every beat in flight, so a push
  // never finds the queue full.
  assign wave_valid = (write_pointer != read_pointer) & reset_n;
  assign pop = wave_valid & wave_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
    end
  end

  // Store the beat
  always_ff @(posedge clk) begin
    if (push) begin
      data_entry[write_pointer[1:0]] <= push_data;
      bin_entry[write_pointer[1:0]] <= push_bin;
    end
  end

  // Keep the flags known after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_entry <= 4'd0;
      bin_last_entry <= 4'd0;
    end else if (push) begin
      last_entry[write_pointer[1:0]] <= push_last;
      bin_last_entry[write_pointer[1:0]] <= push_bin_last;
    end
  end

  // Drive the port from the head entry
  assign wave_data = data_entry[read_pointer[1:0]];
  assign wave_bin = bin_entry[read_pointer[1:0]];
  assign wave_last = last_entry[read_pointer[1:0]];
  assign wave_bin_last = bin_last_entry[read_pointer[1:0]];

endmodule

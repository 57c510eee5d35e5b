// Quad FIFO

module fsr_quad_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        push,
  input  logic [72:0] push_entry,
  output logic        full,
  output logic        almost_full,
  output logic        not_empty,

  output logic        quad_valid,
  input  logic        quad_ready,
  output logic [71:0] quad_data,
  output logic        quad_last
);

  // The output register is one of the DEPTH entries, so the store holds one
  // entry less.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = (STORE > 8) ? 4 : (STORE > 4) ? 3 : 2;
  localparam int COUNT_BITS = (DEPTH > 7) ? 4 : 3;

  logic [72:0]             entries [STORE];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [72:0]             head;
  logic                    pop;
  logic                    head_free;
  logic                    store_empty;
  logic                    bypass;
  logic                    store_write;
  logic                    store_read;

  // Steer the push and the refill
  // The head register is full whenever the store holds anything, so the
  // store is empty exactly when the count is 0 or 1.
  assign pop = not_empty & quad_ready;
  assign head_free = ~not_empty | quad_ready;
  assign store_empty = (count <= COUNT_BITS'(1));
  assign bypass = push & head_free & store_empty;
  assign store_write = push & ~bypass;
  assign store_read = head_free & ~store_empty;

  // Write the store
  always_ff @(posedge clk) begin
    if (store_write) begin
      entries[write_pointer] <= push_entry;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (store_write) begin
      write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
    end else if (store_read) begin
      read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  // Load the head register
  always_ff @(posedge clk) begin
    if (store_read) begin
      head <= entries[read_pointer];
    end else if (bypass) begin
      head <= push_entry;
    end
  end

  // Count entries and register the flags
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      not_empty <= 1'b0;
      almost_full <= 1'b0;
      full <= 1'b0;
    end else begin
      count <= count_next;
      not_empty <= (count_next != '0);
      almost_full <= (count_next == COUNT_BITS'(DEPTH - 1));
      full <= (count_next == COUNT_BITS'(DEPTH));
    end
  end

  // Drive the slice port
  assign quad_valid = not_empty;
  assign quad_last = head[72];
  assign quad_data = head[71:0];

endmodule

// Slice event counters

module fsr_counters (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            clear,

  input  logic            event_quad,
  input  logic [2:0]      event_fragments,
  input  logic            event_wave,
  input  logic            event_bin,
  input  logic            event_bin_full,
  input  logic            stall,
  input  logic            fifo_full,

  output logic [5:0][31:0] count,
  output logic            full_seen
);

  logic [5:0][31:0] increment;

  // Widen the events
  assign increment[0] = 32'(event_quad);
  assign increment[1] = 32'(event_fragments);
  assign increment[2] = 32'(event_wave);
  assign increment[3] = 32'(event_bin);
  assign increment[4] = 32'(event_bin_full);
  assign increment[5] = 32'(stall);

  // Count, with the clear winning over an event
  // clear comes from the axi_clk domain and is high at two clk edges.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (!reset_n || clear) begin
        count[k] <= '0;
      end else begin
        count[k] <= count[k] + increment[k];
      end
    end
  end

  // Remember a full FIFO until the next clear
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      full_seen <= 1'b0;
    end else if (fifo_full) begin
      full_seen <= 1'b1;
    end
  end

endmodule

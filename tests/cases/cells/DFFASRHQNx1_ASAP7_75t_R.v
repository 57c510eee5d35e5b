// Flop with asynchronous set and reset model

module DFFASRHQNx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  output wire QN
);

  reg state;

  // Give set priority over reset, as the kit's Liberty does
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule

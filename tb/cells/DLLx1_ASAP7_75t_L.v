module DLLx1_ASAP7_75t_L (
  output wire Q,
  input  wire CLK,
  input  wire D
);

  reg state;

  // transparent while the clock is low
  always @(CLK or D) begin
    if (!CLK)
      state <= D;
  end

  assign Q = state;

endmodule

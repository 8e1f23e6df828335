module DFFASRHQNx1_ASAP7_75t_L (
  output wire QN,
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN
);

  reg state_n;

  // SETN clears QN and wins over RESETN, as in the Liberty clear_preset_var1
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      state_n <= 1'b0;
    else if (!RESETN)
      state_n <= 1'b1;
    else
      state_n <= ~D;
  end

  assign QN = state_n;

endmodule

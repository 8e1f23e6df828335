module SDFHx1_ASAP7_75t_L (
  output wire QN,
  input  wire CLK,
  input  wire D,
  input  wire SE,
  input  wire SI
);

  reg state;

  always @(posedge CLK) begin
    state <= SE ? SI : D;
  end

  assign QN = ~state;

endmodule

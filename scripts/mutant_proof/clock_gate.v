module are_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clock
);

  // The proof copy of the RTL clocks every gated register on the gate's own clock and uses this
  // output as its enable. The ICG latch holds ENA | SE through the high phase, so the register
  // loads exactly when the enable is high before the rising edge, as a clock enable does.
  assign gated_clock = enable | test_enable;

endmodule

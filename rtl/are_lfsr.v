module are_lfsr (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        load,
  input  wire        step,
  input  wire [15:0] seed,
  output wire [31:0] draws
);

  function [15:0] advance;
    input [15:0] value;
    integer count;
    begin
      advance = value;
      for (count = 0; count < 8; count = count + 1)
        advance = {1'b0, advance[15:1]} ^ (advance[0] ? 16'hB400 : 16'h0000);
    end
  endfunction

  reg [15:0] state;

  wire [15:0] after_first = advance(state);
  wire [15:0] after_second = advance(after_first);
  wire [15:0] after_third = advance(after_second);
  wire [15:0] after_fourth = advance(after_third);

  wire update_clock;

  are_clock_gate u_gate (
    .clk        (clk),
    .enable     (load | step),
    .test_enable(scan_en),
    .gated_clock(update_clock)
  );

  // a zero state never leaves zero, so a zero seed loads a fixed nonzero value
  always @(posedge update_clock) begin
    if (load)
      state <= (seed == 16'd0) ? 16'hACE1 : seed;
    else
      state <= after_fourth;
  end

  assign draws = {after_fourth[7:0], after_third[7:0], after_second[7:0], after_first[7:0]};

endmodule

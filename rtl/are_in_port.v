module are_in_port (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire [255:0] s_axis_tdata,
  input  wire [31:0]  s_axis_tkeep,
  input  wire [5:0]   s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,
  input  wire         cfg_valid,
  input  wire         load_hold,
  input  wire         take,
  output wire         beat_valid,
  output wire [255:0] beat_data,
  output wire [15:0]  beat_null,
  output wire [15:0]  beat_trail,
  output wire         beat_pair_error,
  output wire [5:0]   beat_user,
  output wire         beat_last,
  output wire         idle
);

  // OR of each bit with the bits above it, built as a prefix tree
  function [15:0] ones_above;
    input [15:0] value;
    integer span;
    integer b;
    begin
      ones_above = value;
      for (span = 1; span < 16; span = span * 2)
        for (b = 0; b < 16 - span; b = b + 1)
          ones_above[b] = ones_above[b] | ones_above[b+span];
    end
  endfunction

  // the port register takes the stream with only the skid mux ahead of it, and the
  // halfword flags are decoded from its tkeep
  localparam WIDTH = 256 + 32 + 6 + 1;

  wire [WIDTH-1:0] incoming = {
    s_axis_tlast,
    s_axis_tuser,
    s_axis_tkeep,
    s_axis_tdata
  };

  // skid buffer
  reg ready;
  reg port_valid;
  reg skid_valid;
  reg between;

  wire accept = s_axis_tvalid & ready;
  wire port_free = ~port_valid | take;
  wire port_load = port_free & (skid_valid | accept);
  wire skid_load = accept & ~port_free;
  wire skid_next = skid_valid ? ~port_free : skid_load;
  wire between_next = accept ? s_axis_tlast : between;

  always @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      between <= 1'b1;
    end else begin
      ready <= ~skid_next & cfg_valid & ~(load_hold & between_next);
      if (port_free)
        port_valid <= skid_valid | accept;
      skid_valid <= skid_next;
      between <= between_next;
    end
  end

  wire port_clock;
  wire skid_clock;

  are_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (port_load),
    .test_enable(scan_en),
    .gated_clock(port_clock)
  );

  are_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clock(skid_clock)
  );

  reg [WIDTH-1:0] port_beat;
  reg [WIDTH-1:0] skid_beat;

  always @(posedge port_clock) begin
    port_beat <= skid_valid ? skid_beat : incoming;
  end

  always @(posedge skid_clock) begin
    skid_beat <= incoming;
  end

  // halfword flags
  // beat_trail marks the halfwords up to the last one that is not null on a last
  // beat, and every halfword on other beats, so the realigner masks with it directly
  wire [31:0] port_keep = port_beat[287:256];
  wire        port_last = port_beat[294];
  wire [15:0] port_null;
  wire [15:0] port_pair_bad;

  genvar h;
  generate
    for (h = 0; h < 16; h = h + 1) begin : g_halfword
      assign port_null[h] = ~(port_keep[2*h] | port_keep[2*h+1]);
      assign port_pair_bad[h] = port_keep[2*h] ^ port_keep[2*h+1];
    end
  endgenerate

  assign s_axis_tready = ready;
  assign beat_valid = port_valid;
  assign beat_data = port_beat[255:0];
  assign beat_null = port_null;
  assign beat_trail = ones_above(~port_null) | {16{~port_last}};
  assign beat_pair_error = |port_pair_bad;
  assign beat_user = port_beat[293:288];
  assign beat_last = port_last;
  assign idle = ~(port_valid | skid_valid | ready);

endmodule

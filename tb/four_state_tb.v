`timescale 1ns/1ps
module four_state_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;

  always #0.4265 clk = ~clk;

  initial begin
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  wire         s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [15:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire [31:0]  ring_out_data;
  wire         ring_out_valid;
  wire [11:0]  scan_out;

  are_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tdata  (256'd0),
    .s_axis_tkeep  (32'd0),
    .s_axis_tuser  (6'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .ring_in_data  (32'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  wire [15:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_out_valid, scan_out};
  integer cycle;
  integer unknown_cycles;

  // power-up order of the specification: ring_rst_n for 8 ring_clk cycles, rst_n released later
  initial begin
    unknown_cycles = 0;
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (8) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
    end
    repeat (4) @(negedge clk);

    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        if (unknown_cycles == 0)
          $display("unknown control output at cycle %0d: tready %b tvalid %b tlast %b ring_valid %b scan_out %b",
                   cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_out_valid, scan_out);
        unknown_cycles = unknown_cycles + 1;
      end
    end

    if (unknown_cycles == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL %0d cycles with an unknown control output", unknown_cycles);
    $finish;
  end

endmodule

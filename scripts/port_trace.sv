`timescale 1ns/1ps

module port_trace (
  input wire         clk,
  input wire         rst_n,
  input wire         ring_clk,
  input wire         ring_rst_n,
  input wire [255:0] s_axis_tdata,
  input wire [31:0]  s_axis_tkeep,
  input wire [5:0]   s_axis_tuser,
  input wire         s_axis_tlast,
  input wire         s_axis_tvalid,
  input wire         s_axis_tready,
  input wire [255:0] m_axis_tdata,
  input wire [15:0]  m_axis_tuser,
  input wire         m_axis_tlast,
  input wire         m_axis_tvalid,
  input wire         m_axis_tready,
  input wire [31:0]  ring_in_data,
  input wire         ring_in_valid,
  input wire [31:0]  ring_out_data,
  input wire         ring_out_valid,
  input wire         scan_en,
  input wire [11:0]  scan_in,
  input wire [11:0]  scan_out
);

  integer file = 0;
  longint clk_cycle = 0;
  longint ring_cycle = 0;
  string  path;

  initial begin
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "port_trace: no +port_trace=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port_trace: cannot write %s", path);
  end

  // Values are read at the rising edge ahead of the nonblocking updates, so each line holds what
  // the neighbours sample there. Outputs come first and the inputs follow the bar.
  always @(posedge clk) begin
    clk_cycle++;
    if (file != 0)
      $fwrite(file, "clk %0d %0.3f s_axis_tready=%h m_axis_tvalid=%h m_axis_tlast=%h m_axis_tuser=%h m_axis_tdata=%h scan_out=%h | rst_n=%h scan_en=%h scan_in=%h s_axis_tvalid=%h s_axis_tlast=%h s_axis_tuser=%h s_axis_tkeep=%h s_axis_tdata=%h m_axis_tready=%h\n",
              clk_cycle, $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata, scan_out,
              rst_n, scan_en, scan_in, s_axis_tvalid, s_axis_tlast, s_axis_tuser, s_axis_tkeep, s_axis_tdata, m_axis_tready);
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (file != 0)
      $fwrite(file, "ring %0d %0.3f ring_out_valid=%h ring_out_data=%h | ring_rst_n=%h ring_in_valid=%h ring_in_data=%h\n",
              ring_cycle, $realtime, ring_out_valid, ring_out_data, ring_rst_n, ring_in_valid, ring_in_data);
  end

  final begin
    if (file != 0)
      $fclose(file);
  end

endmodule

bind are_slice port_trace u_port_trace (.*);

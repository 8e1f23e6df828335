module slice_environment (
  input wire         clk,
  input wire         rst_n,
  input wire         ring_rst_n,
  input wire [255:0] s_axis_tdata,
  input wire [31:0]  s_axis_tkeep,
  input wire [5:0]   s_axis_tuser,
  input wire         s_axis_tlast,
  input wire         s_axis_tvalid,
  input wire         m_axis_tready,
  input wire [31:0]  ring_in_data,
  input wire         ring_in_valid,
  input wire         scan_en
);

  are_slice dut (
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (m_axis_tready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (),
    .ring_out_valid(),
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (12'd0),
    .scan_out      ()
  );

  wire       reset_n = dut.reset_n;
  wire       cfg_load = dut.cfg_load;
  wire       row_valid = dut.row_valid;
  wire [3:0] row_write = dut.row_write;
  wire       row_last = dut.row_last;
  wire [5:0] row_slot = dut.row_slot;
  wire       block_free = dut.block_free;
  wire       idle = dut.scan_idle;

  // environment history, as the miters keep it
  reg       started = 1'b0;
  reg [1:0] reset_cycles = 2'd0;
  reg       reset_previous = 1'b1;
  reg [1:0] blocks_held = 2'd0;
  reg [1:0] row_history = 2'd0;
  reg [1:0] idle_history = 2'd0;
  reg [1:0] empty_history = 2'd0;
  reg       load_previous = 1'b0;
  reg [3:0] rows_seen = 4'd0;
  reg [5:0] block_slot = 6'd0;
  reg [6:0] peers_previous = 7'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    reset_cycles <= reset_n ? 2'd0 : (reset_cycles == 2'd3) ? 2'd3 : reset_cycles + 2'd1;
    reset_previous <= reset_n;
    if (!reset_n)
      blocks_held <= 2'd0;
    else
      blocks_held <= blocks_held + {1'b0, row_valid & row_last} - {1'b0, block_free};
    row_history <= {row_history[0], row_valid};
    idle_history <= {idle_history[0], idle};
    empty_history <= {empty_history[0], blocks_held == 2'd0};
    load_previous <= cfg_load;
    if (!reset_n | (row_valid & row_last))
      rows_seen <= 4'd0;
    else if (row_valid)
      rows_seen <= rows_seen | row_write;
    if (row_valid)
      block_slot <= row_slot;
    peers_previous <= dut.cfg_peers_minus_one;
  end

  // both resets at power-up, func mode
  always @(*) begin
    if (!started) begin
      power_up_rst: assume (!rst_n);
      power_up_ring_rst: assume (!ring_rst_n);
    end
    func_mode: assume (!scan_en);
  end

  // the miters' assumptions, checked on the slice
  always @(*) begin
    if (started) begin
      if (reset_n)
        reset_two_edges: assert (reset_cycles != 2'd1);
      if (row_valid) begin
        row_buffer_space: assert (blocks_held != 2'd3);
        unpack_rows: assert (row_write == 4'h3 || row_write == 4'hc || row_write == 4'h1 || row_write == 4'h2 || row_write == 4'h4 || row_write == 4'h8);
        if (rows_seen != 4'd0)
          block_one_slot: assert (row_slot == block_slot);
      end
      if (row_valid & row_last)
        block_four_rows: assert ((rows_seen | row_write) == 4'hf && (rows_seen & row_write) == 4'h0);
      if (!reset_previous)
        no_row_after_reset: assert (!row_valid);
      if (cfg_load & reset_n)
        load_drained: assert (idle_history[1] && empty_history[1] && row_history == 2'b00 && !row_valid);
      if (load_previous & reset_n)
        load_holds_rows: assert (!row_valid);
      if (dut.cfg_peers_minus_one != peers_previous)
        peers_from_shadow: assert (cfg_load || !reset_previous);
    end
  end

endmodule

module out_fifo_miter (
  input wire         clk,
  input wire         reset_n,
  input wire         scan_en,
  input wire         result_valid,
  input wire [255:0] result_data,
  input wire [15:0]  result_user,
  input wire         m_axis_tready
);

  wire [255:0] tdata [0:1];
  wire [15:0]  tuser [0:1];
  wire         tlast [0:1];
  wire         tvalid [0:1];
  wire         credit_return [0:1];

  are_out_fifo original (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_user  (result_user),
    .m_axis_tdata (tdata[0]),
    .m_axis_tuser (tuser[0]),
    .m_axis_tlast (tlast[0]),
    .m_axis_tvalid(tvalid[0]),
    .m_axis_tready(m_axis_tready),
    .credit_return(credit_return[0])
  );

  mutant_are_out_fifo mutant (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_user  (result_user),
    .m_axis_tdata (tdata[1]),
    .m_axis_tuser (tuser[1]),
    .m_axis_tlast (tlast[1]),
    .m_axis_tvalid(tvalid[1]),
    .m_axis_tready(m_axis_tready),
    .credit_return(credit_return[1])
  );

  // environment history
  reg       started = 1'b0;
  reg       settled = 1'b0;
  reg [1:0] reset_cycles = 2'd0;
  reg [3:0] outstanding = 4'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
    reset_cycles <= reset_n ? 2'd0 : (reset_cycles == 2'd3) ? 2'd3 : reset_cycles + 2'd1;
    if (!reset_n)
      outstanding <= 4'd0;
    else
      outstanding <= outstanding + {3'd0, result_valid} - {3'd0, credit_return[0]};
  end

  // power-up
  always @(*) begin
    if (!started) begin
      reset_at_power_up: assume (!reset_n);
      history_at_power_up: assume (!settled && reset_cycles == 2'd0 && outstanding == 4'd0);
    end
  end

  // rst_n minimum assertion: at least two edges of the synchronizer output
  always @(*) begin
    if (reset_n)
      reset_two_edges: assume (reset_cycles != 2'd1);
  end

  // eight credits: a result arrives only while fewer than eight are held or have a credit still to return
  always @(*) begin
    if (result_valid & reset_n)
      credit_limit: assume (outstanding < 4'd8);
  end

  // outputs
  // tdata and tuser are compared with tvalid, since the transmit scheduler samples them only then
  always @(*) begin
    if (started) begin
      equal_tvalid: assert (tvalid[0] == tvalid[1]);
      equal_tlast: assert (tlast[0] == tlast[1]);
      equal_credit_return: assert (credit_return[0] == credit_return[1]);
      if (tvalid[0]) begin
        equal_tdata: assert (tdata[0] == tdata[1]);
        equal_tuser: assert (tuser[0] == tuser[1]);
      end
    end
  end

  // induction strengthening
  // queued entries, counted from the read pointer of the original copy
`ifdef HELPERS
  reg [6:0] queued;
  reg [6:0] write_expected;
  integer i, j, c;

  always @(*) begin
    queued = 7'd0;
    write_expected = 7'd0;
    for (i = 0; i < 7; i = i + 1)
      for (c = 0; c < 8; c = c + 1)
        if (original.read_select[i] && original.count == c) begin
          write_expected[(i + c) % 7] = 1'b1;
          for (j = 0; j < c; j = j + 1)
            queued[(i + j) % 7] = 1'b1;
        end
  end

  always @(*) begin
    if (settled) begin
      read_one_hot: assert (original.read_select != 7'd0 && (original.read_select & (original.read_select - 7'd1)) == 7'd0);
      held_counts_results: assert (outstanding == {1'b0, original.count} + {3'd0, original.output_valid} + {3'd0, original.taken});
      write_after_queued: assert (original.write_select == write_expected);
      write_one_hot: assert (original.write_select != 7'd0 && (original.write_select & (original.write_select - 7'd1)) == 7'd0);
    end
  end
`endif

  `include "out_fifo_state.svh"

endmodule

module are_out_fifo (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         result_valid,
  input  wire [255:0] result_data,
  input  wire [15:0]  result_user,
  output wire [255:0] m_axis_tdata,
  output wire [15:0]  m_axis_tuser,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,
  output wire         credit_return
);

  // the output register is the eighth entry, so seven more are queued behind it
  localparam DEPTH = 7;

  genvar i;
  integer k;

  reg [DEPTH-1:0] write_select;
  reg [DEPTH-1:0] read_select;
  reg [2:0]       count;
  reg             output_valid;
  reg             taken;

  wire queue_empty = (count == 3'd0);
  wire output_free = ~output_valid | m_axis_tready;
  wire pop = output_free & ~queue_empty;
  wire push = result_valid & ~(output_free & queue_empty);
  // m_axis_tready reaches no clock-gate enable, only data-flop inputs and the pointers: the
  // gates open on what arrives or is queued, and output_free picks what the registers take
  wire output_fill = result_valid | ~queue_empty;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= 3'd0;
      output_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (push & ~pop)
        count <= count + 3'd1;
      else if (pop & ~push)
        count <= count - 3'd1;
      if (output_free)
        output_valid <= result_valid | ~queue_empty;
      taken <= output_valid & m_axis_tready;
    end
  end

  // queue entries
  // An arriving result is written at the write pointer even when it goes straight to the
  // output register. That entry is free then, since the queue is empty, and the pointer
  // stays, so the next result written there replaces it.
  wire [271:0] incoming = {result_user, result_data};
  wire [271:0] stored [0:DEPTH-1];

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire entry_clock;
      reg  [271:0] entry;

      are_clock_gate u_gate (
        .clk        (clk),
        .enable     (result_valid & write_select[i]),
        .test_enable(scan_en),
        .gated_clock(entry_clock)
      );

      always @(posedge entry_clock) begin
        entry <= incoming;
      end

      assign stored[i] = entry;
    end
  endgenerate

  reg [271:0] head;

  always @(*) begin
    head = 272'd0;
    for (k = 0; k < DEPTH; k = k + 1)
      head = head | (stored[k] & {272{read_select[k]}});
  end

  // output register
  wire output_clock;

  are_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_fill),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  reg [271:0] output_beat;

  always @(posedge output_clock) begin
    if (output_free)
      output_beat <= queue_empty ? incoming : head;
  end

  assign m_axis_tdata = output_beat[255:0];
  assign m_axis_tuser = output_beat[271:256];
  assign m_axis_tvalid = output_valid;
  assign m_axis_tlast = output_valid;
  assign credit_return = taken;

endmodule

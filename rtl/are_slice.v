module are_slice (
  input  wire [255:0] s_axis_tdata,
  input  wire [31:0]  s_axis_tkeep,
  input  wire [5:0]   s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,
  output wire [255:0] m_axis_tdata,
  output wire [15:0]  m_axis_tuser,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,
  input  wire [31:0]  ring_in_data,
  input  wire         ring_in_valid,
  output wire [31:0]  ring_out_data,
  output wire         ring_out_valid,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [11:0]  scan_out
);

  localparam LANES = 8;

  // resets
  wire reset_n;
  wire ring_reset_n;

  are_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n_out(reset_n)
  );

  are_sync #(
    .WIDTH(1)
  ) u_ring_reset_sync (
    .clk(ring_clk),
    .d  (ring_rst_n),
    .q  (ring_reset_n)
  );

  // configuration and status
  wire         cfg_valid;
  wire         cfg_format;
  wire [6:0]   cfg_peers_minus_one;
  wire [127:0] cfg_seeds;
  wire         cfg_load;
  wire         load_hold;
  wire         drained;
  wire         event_nan_inf;
  wire         event_keep_error;
  wire         event_short_packet;
  wire         event_slots_dropped;

  are_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .cfg_valid          (cfg_valid),
    .cfg_format         (cfg_format),
    .cfg_peers_minus_one(cfg_peers_minus_one),
    .cfg_seeds          (cfg_seeds),
    .cfg_load           (cfg_load),
    .load_hold          (load_hold),
    .drained            (drained),
    .event_nan_inf      (event_nan_inf),
    .event_keep_error   (event_keep_error),
    .event_short_packet (event_short_packet),
    .event_slots_dropped(event_slots_dropped)
  );

  // input port
  wire         port_ready;
  wire         beat_take;
  wire         beat_valid;
  wire [255:0] beat_data;
  wire [15:0]  beat_null;
  wire [15:0]  beat_trail;
  wire         beat_pair_error;
  wire [5:0]   beat_user;
  wire         beat_last;
  wire         port_idle;

  are_in_port u_in_port (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (port_ready),
    .cfg_valid      (cfg_valid),
    .load_hold      (load_hold),
    .take           (beat_take),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_null      (beat_null),
    .beat_trail     (beat_trail),
    .beat_pair_error(beat_pair_error),
    .beat_user      (beat_user),
    .beat_last      (beat_last),
    .idle           (port_idle)
  );

  // realigner
  wire         block_free;
  wire         word_valid;
  wire [255:0] word_data;
  wire [127:0] word_exponent;
  wire [15:0]  word_special;
  wire [1:0]   word_index;
  wire         word_first;
  wire         word_last;
  wire [5:0]   word_slot;
  wire         realign_idle;

  are_realign u_realign (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .cfg_format        (cfg_format),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_null         (beat_null),
    .beat_trail        (beat_trail),
    .beat_pair_error   (beat_pair_error),
    .beat_user         (beat_user),
    .beat_last         (beat_last),
    .take              (beat_take),
    .block_free        (block_free),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_exponent     (word_exponent),
    .word_special      (word_special),
    .word_index        (word_index),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_slot         (word_slot),
    .event_keep_error  (event_keep_error),
    .event_short_packet(event_short_packet),
    .idle              (realign_idle)
  );

  // unpack
  wire         row_valid;
  wire [3:0]   row_write;
  wire         row_last;
  wire [5:0]   row_slot;
  wire [15:0]  row_sign;
  wire [127:0] row_exp;
  wire [255:0] row_sig;
  wire [15:0]  row_max;
  wire         block_error;

  are_unpack u_unpack (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .cfg_format   (cfg_format),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_exponent(word_exponent),
    .word_special (word_special),
    .word_index   (word_index),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_slot    (word_slot),
    .row_valid    (row_valid),
    .row_write    (row_write),
    .row_last     (row_last),
    .row_slot     (row_slot),
    .row_sign     (row_sign),
    .row_exp      (row_exp),
    .row_sig      (row_sig),
    .row_max      (row_max),
    .block_error  (block_error),
    .event_nan_inf(event_nan_inf)
  );

  // exponent scan
  wire         issue_valid;
  wire [1:0]   issue_row;
  wire [5:0]   issue_slot;
  wire [7:0]   issue_exponent;
  wire [4:0]   issue_shift;
  wire         issue_fresh;
  wire         issue_complete;
  wire         issue_error;
  wire [7:0]   issue_sign;
  wire [63:0]  issue_exp;
  wire [127:0] issue_sig;
  wire         acc_read_enable;
  wire [6:0]   acc_read_address;
  wire         credit_return;
  wire         scan_idle;

  wire [31:0]  lane_sum [0:LANES-1];
  wire [63:0]  lane_read_data [0:LANES-1];
  wire [63:0]  lane_write_data [0:LANES-1];
  wire [63:0]  lane_write_mask [0:LANES-1];
  wire [6:0]   lane_write_address [0:LANES-1];
  wire [LANES-1:0] lane_write_enable;

  are_scan u_scan (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_peers_minus_one(cfg_peers_minus_one),
    .cfg_load           (cfg_load),
    .row_valid          (row_valid),
    .row_write          (row_write),
    .row_last           (row_last),
    .row_slot           (row_slot),
    .row_sign           (row_sign),
    .row_exp            (row_exp),
    .row_sig            (row_sig),
    .row_max            (row_max),
    .block_error        (block_error),
    .credit_return      (credit_return),
    .lane_add_valid     (lane_write_enable[0]),
    .issue_valid        (issue_valid),
    .issue_row          (issue_row),
    .issue_slot         (issue_slot),
    .issue_exponent     (issue_exponent),
    .issue_shift        (issue_shift),
    .issue_fresh        (issue_fresh),
    .issue_complete     (issue_complete),
    .issue_error        (issue_error),
    .issue_sign         (issue_sign),
    .issue_exp          (issue_exp),
    .issue_sig          (issue_sig),
    .acc_read_enable    (acc_read_enable),
    .acc_read_address   (acc_read_address),
    .block_free         (block_free),
    .event_slots_dropped(event_slots_dropped),
    .idle               (scan_idle)
  );

  // accumulator memory, lane k alone in macro k
  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_bank
      are_acc_ram u_acc_ram (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (acc_read_enable),
        .read_address (acc_read_address),
        .read_data    (lane_read_data[k]),
        .write_enable (lane_write_enable[k]),
        .write_address(lane_write_address[k]),
        .write_data   (lane_write_data[k]),
        .write_mask   (lane_write_mask[k])
      );
    end
  endgenerate

  // lanes
  wire [32*LANES-1:0] sums;

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      are_lane u_lane (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .issue_valid   (issue_valid),
        .issue_row     (issue_row),
        .issue_slot    (issue_slot),
        .issue_exponent(issue_exponent),
        .issue_shift   (issue_shift),
        .issue_fresh   (issue_fresh),
        .issue_sign    (issue_sign[i]),
        .issue_exp     (issue_exp[8*i+7:8*i]),
        .issue_sig     (issue_sig[16*i+15:16*i]),
        .read_data     (lane_read_data[i]),
        .sum           (lane_sum[i]),
        .write_enable  (lane_write_enable[i]),
        .write_address (lane_write_address[i]),
        .write_data    (lane_write_data[i]),
        .write_mask    (lane_write_mask[i])
      );

      assign sums[32*i+31:32*i] = lane_sum[i];
    end
  endgenerate

  // requantizer and output buffer
  wire         result_valid;
  wire [255:0] result_data;
  wire [15:0]  result_user;
  wire         requant_idle;
  wire         fifo_tlast;
  wire         fifo_tvalid;

  are_requant u_requant (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_row     (issue_row),
    .issue_complete(issue_complete),
    .issue_error   (issue_error),
    .issue_slot    (issue_slot),
    .issue_exponent(issue_exponent),
    .sums          (sums),
    .cfg_load      (cfg_load),
    .cfg_seeds     (cfg_seeds),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_user   (result_user),
    .idle          (requant_idle)
  );

  are_out_fifo u_out_fifo (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_user  (result_user),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (fifo_tlast),
    .m_axis_tvalid(fifo_tvalid),
    .m_axis_tready(m_axis_tready),
    .credit_return(credit_return)
  );

  // stream handshakes fall with the reset synchronizer, ahead of the registers behind them
  assign s_axis_tready = port_ready & reset_n;
  assign m_axis_tvalid = fifo_tvalid & reset_n;
  assign m_axis_tlast = fifo_tlast & reset_n;

  assign drained = port_idle & realign_idle & scan_idle & requant_idle;

  // scan chains are stitched after synthesis
  assign scan_out = 12'b0;

endmodule

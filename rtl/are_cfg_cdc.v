module are_cfg_cdc (
  input  wire         ring_clk,
  input  wire         ring_reset_n,
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  // ring side
  input  wire         commit,
  input  wire         ring_format,
  input  wire [6:0]   ring_peers_minus_one,
  input  wire [127:0] ring_seeds,
  input  wire         status_clear,
  input  wire [3:0]   status_clear_mask,
  output wire         committed,
  output wire         load_pending,
  output wire         load_done,
  output wire         clear_pending,
  output wire         clk_ready,
  output wire [3:0]   status,

  // clk side
  output wire         cfg_valid,
  output wire         cfg_format,
  output wire [6:0]   cfg_peers_minus_one,
  output wire [127:0] cfg_seeds,
  output wire         cfg_load,
  output wire         load_hold,
  input  wire         drained,
  input  wire         event_nan_inf,
  input  wire         event_keep_error,
  input  wire         event_short_packet,
  input  wire         event_slots_dropped
);

  // holding register
  // It has no reset and is written only by an executed COMMIT, which the node
  // refuses while a load handshake is open, so it is stable whenever the clk
  // side can sample it.
  wire        holding_clock;
  reg         holding_format;
  reg [6:0]   holding_peers_minus_one;
  reg [127:0] holding_seeds;

  are_clock_gate u_holding_gate (
    .clk        (ring_clk),
    .enable     (commit),
    .test_enable(scan_en),
    .gated_clock(holding_clock)
  );

  always @(posedge holding_clock) begin
    holding_format <= ring_format;
    holding_peers_minus_one <= ring_peers_minus_one;
    holding_seeds <= ring_seeds;
  end

  // load request, ring side
  wire load_ack_ring;
  wire shadow_valid_ring;
  reg  load_request;
  reg  committed_flag;

  wire load_idle = !load_request & !load_ack_ring;
  wire reload = load_idle & committed_flag & !shadow_valid_ring;

  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      load_request <= 1'b0;
      committed_flag <= 1'b0;
    end else begin
      if (commit) begin
        committed_flag <= 1'b1;
      end
      if (load_request & load_ack_ring) begin
        load_request <= 1'b0;
      end else if (commit | reload) begin
        load_request <= 1'b1;
      end
    end
  end

  assign committed = committed_flag;
  assign load_pending = !load_idle;
  assign load_done = load_request & load_ack_ring;
  assign clk_ready = shadow_valid_ring;

  // clear request, ring side
  wire      clear_ack_ring;
  reg       clear_request;
  reg [3:0] clear_mask;

  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      clear_request <= 1'b0;
    end else if (clear_request & clear_ack_ring) begin
      clear_request <= 1'b0;
    end else if (status_clear) begin
      clear_request <= 1'b1;
    end
  end

  // no reset, for the same reason as the holding register
  always @(posedge ring_clk) begin
    if (status_clear) begin
      clear_mask <= status_clear_mask;
    end
  end

  assign clear_pending = clear_request | clear_ack_ring;

  // requests into clk
  wire load_request_clk;
  wire clear_request_clk;

  are_sync u_load_request_sync (
    .clk(clk),
    .d  (load_request),
    .q  (load_request_clk)
  );

  are_sync u_clear_request_sync (
    .clk(clk),
    .d  (clear_request),
    .q  (clear_request_clk)
  );

  // load, clk side
  // The pipeline is seen drained one cycle before the capture, and the capture
  // also needs the request still standing, so a request withdrawn by a ring
  // reset never loads.
  // The acknowledge follows the request alone and rst_n does not clear it, so
  // a request that the clk side has answered is not answered again after a
  // reset. It falls once the ring side withdraws the request, and the ring
  // side, which then sees the shadow empty, requests the one load that follows
  // the reset. A capture in the first cycle of a reset sets no acknowledge, so
  // that request loads when the reset ends.
  reg       hold_flag;
  reg       load_ready;
  reg       load_ack;
  reg       shadow_valid;
  reg       load_pulse;
  reg       shadow_format;
  reg [6:0] shadow_peers_minus_one;

  wire capture = load_ready & load_request_clk;

  always @(posedge clk) begin
    if (!reset_n) begin
      hold_flag <= 1'b0;
      load_ready <= 1'b0;
      shadow_valid <= 1'b0;
      load_pulse <= 1'b0;
      shadow_format <= 1'b0;
      shadow_peers_minus_one <= 7'd0;
    end else begin
      hold_flag <= load_request_clk & !load_ack & !capture;
      load_ready <= hold_flag & drained & load_request_clk & !capture;
      load_pulse <= capture;
      if (capture) begin
        shadow_valid <= 1'b1;
        shadow_format <= holding_format;
        shadow_peers_minus_one <= holding_peers_minus_one;
      end
    end
  end

  always @(posedge clk) begin
    load_ack <= load_request_clk & (load_ack | (capture & reset_n));
  end

  // shadow seeds
  wire        shadow_clock;
  reg [127:0] shadow_seeds;

  are_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clock(shadow_clock)
  );

  always @(posedge shadow_clock) begin
    shadow_seeds <= holding_seeds;
  end

  assign cfg_valid = shadow_valid;
  assign cfg_format = shadow_format;
  assign cfg_peers_minus_one = shadow_peers_minus_one;
  assign cfg_seeds = shadow_seeds;
  assign cfg_load = load_pulse;
  assign load_hold = hold_flag;

  // sticky status, clk side
  // A clear applies once, at the first cycle that sees the request, and an
  // event in that cycle keeps its bit set. The acknowledge follows the request
  // and rst_n does not clear it, so a reset neither applies nor acknowledges a
  // standing request a second time.
  reg [3:0] sticky;
  reg       clear_ack;

  wire       clear_apply = clear_request_clk & !clear_ack;
  wire [3:0] events = {event_slots_dropped, event_short_packet, event_keep_error, event_nan_inf};
  wire [3:0] cleared = clear_mask & {4{clear_apply}};

  always @(posedge clk) begin
    if (!reset_n) begin
      sticky <= 4'd0;
    end else begin
      sticky <= (sticky & ~cleared) | events;
    end
  end

  always @(posedge clk) begin
    clear_ack <= clear_request_clk;
  end

  // status and acknowledges into ring_clk
  are_sync #(
    .WIDTH(4)
  ) u_status_sync (
    .clk(ring_clk),
    .d  (sticky),
    .q  (status)
  );

  are_sync u_ready_sync (
    .clk(ring_clk),
    .d  (shadow_valid),
    .q  (shadow_valid_ring)
  );

  are_sync u_load_ack_sync (
    .clk(ring_clk),
    .d  (load_ack),
    .q  (load_ack_ring)
  );

  are_sync u_clear_ack_sync (
    .clk(ring_clk),
    .d  (clear_ack),
    .q  (clear_ack_ring)
  );

endmodule

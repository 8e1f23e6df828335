module are_ring_node (
  input  wire         ring_clk,
  input  wire         ring_reset_n,
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire [31:0]  ring_in_data,
  input  wire         ring_in_valid,
  output wire [31:0]  ring_out_data,
  output wire         ring_out_valid,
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

  // word fields
  wire        in_done = ring_in_data[31];
  wire        in_write = ring_in_data[30];
  wire [5:0]  in_hop = ring_in_data[29:24];
  wire [7:0]  in_address = ring_in_data[23:16];
  wire [15:0] in_data = ring_in_data[15:0];

  // address decode
  wire address_format = in_address == 8'h00;
  wire address_peers = in_address == 8'h01;
  wire address_commit = in_address == 8'h02;
  wire address_status = in_address == 8'h03;
  wire address_seed = in_address[7:3] == 5'b00010;
  wire address_revision = in_address == 8'h04;
  wire address_known = address_format | address_peers | address_commit | address_status | address_seed;

  // execution
  wire load_pending;
  wire clear_pending;

  wire for_node = !in_done & (in_hop == 6'd0);
  wire refused = in_write & ((address_commit & load_pending) | (address_status & clear_pending));
  wire revision_read = for_node & address_revision & !in_write;
  wire execute = (for_node & address_known & !refused) | revision_read;
  wire write = ring_in_valid & ring_reset_n & execute & in_write;

  wire write_format = write & address_format;
  wire write_peers = write & address_peers;
  wire commit = write & address_commit;
  wire write_status = write & address_status;
  wire status_clear = write_status & (in_data[11:8] != 4'd0);

  // format and peer count
  reg       format;
  reg [6:0] peers_minus_one;

  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      format <= 1'b0;
      peers_minus_one <= 7'd0;
    end else begin
      if (write_format) begin
        format <= in_data[0];
      end
      if (write_peers) begin
        peers_minus_one <= in_data[6:0];
      end
    end
  end

  // seeds
  // Each seed clock runs for its write and throughout reset, so the reset value
  // is taken through the same data input.
  wire [127:0] seeds;
  wire [15:0]  seed_input = in_data & {16{ring_reset_n}};

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_seed
      wire       seed_clock;
      reg [15:0] seed;

      are_clock_gate u_gate (
        .clk        (ring_clk),
        .enable     (!ring_reset_n | (write & address_seed & (in_address[2:0] == n))),
        .test_enable(scan_en),
        .gated_clock(seed_clock)
      );

      always @(posedge seed_clock) begin
        seed <= seed_input;
      end

      assign seeds[16*n+15:16*n] = seed;
    end
  endgenerate

  // crossings
  wire       committed;
  wire       load_done;
  wire       clk_ready;
  wire [3:0] status;

  are_cfg_cdc u_cfg_cdc (
    .ring_clk            (ring_clk),
    .ring_reset_n        (ring_reset_n),
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .commit              (commit),
    .ring_format         (format),
    .ring_peers_minus_one(peers_minus_one),
    .ring_seeds          (seeds),
    .status_clear        (status_clear),
    .status_clear_mask   (in_data[11:8]),
    .committed           (committed),
    .load_pending        (load_pending),
    .load_done           (load_done),
    .clear_pending       (clear_pending),
    .clk_ready           (clk_ready),
    .status              (status),
    .cfg_valid           (cfg_valid),
    .cfg_format          (cfg_format),
    .cfg_peers_minus_one (cfg_peers_minus_one),
    .cfg_seeds           (cfg_seeds),
    .cfg_load            (cfg_load),
    .load_hold           (load_hold),
    .drained             (drained),
    .event_nan_inf       (event_nan_inf),
    .event_keep_error    (event_keep_error),
    .event_short_packet  (event_short_packet),
    .event_slots_dropped (event_slots_dropped)
  );

  // loaded
  reg loaded;

  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      loaded <= 1'b0;
    end else if (load_done) begin
      loaded <= 1'b1;
    end else if (write_status & in_data[2]) begin
      loaded <= 1'b0;
    end
  end

  // read data
  localparam [15:0] REVISION = 16'h0301;

  wire [15:0] status_value = {4'd0, status, 4'd0, clk_ready, loaded, load_pending, committed};
  wire [15:0] seed_value = seeds[16*in_address[2:0] +: 16];

  reg [15:0] read_value;

  always @(*) begin
    if (address_seed) begin
      read_value = seed_value;
    end else if (address_format) begin
      read_value = {15'd0, format};
    end else if (address_peers) begin
      read_value = {9'd0, peers_minus_one};
    end else if (address_status) begin
      read_value = status_value;
    end else if (address_revision) begin
      read_value = REVISION;
    end else begin
      read_value = 16'd0;
    end
  end

  // outgoing word
  wire        out_done = in_done | execute;
  wire [5:0]  out_hop = out_done ? in_hop : in_hop - 6'd1;
  wire [15:0] out_data = (execute & !in_write) ? read_value : in_data;

  reg [31:0] out_word;
  reg        out_valid;

  always @(posedge ring_clk) begin
    out_word <= {out_done, in_write, out_hop, in_address, out_data};
  end

  always @(posedge ring_clk) begin
    out_valid <= ring_reset_n & ring_in_valid;
  end

  assign ring_out_data = out_word;
  assign ring_out_valid = out_valid;

endmodule

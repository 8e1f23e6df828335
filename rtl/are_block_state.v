module are_block_state (
  input  wire       clk,
  input  wire       reset_n,
  input  wire       scan_en,
  input  wire [6:0] cfg_peers_minus_one,
  input  wire [63:0] slot_select,
  output wire [7:0] read_exponent,
  output wire [6:0] read_count,
  output wire       read_error,
  output wire       read_occupied,
  output wire       read_complete,
  input  wire       write_enable,
  input  wire [7:0] write_exponent,
  input  wire [6:0] write_count,
  input  wire       write_error,
  input  wire       write_complete,
  input  wire       clear,
  output wire       occupied
);

  // slot_select is the one-hot register of the head slot, the slot both read and written,
  // so that the read is an AND-OR from flip-flops and each entry's write enable one gate.
  // A slot that reaches its peer count is emptied, so a stored count stays below 128
  wire [7:0] entry_exponent [0:63];
  wire [6:0] entry_count [0:63];
  wire [63:0] entry_error;
  wire [63:0] entry_occupied;
  wire [63:0] entry_complete;

  // updates one cycle late
  // Writes and wipes are registered and applied in the next cycle, so that each entry's gate
  // enable and write data come from flip-flops. A slot is read for its next block four cycles
  // after its write at the soonest, so no read sees a write still pending; a read in the
  // cycle after a wipe returns the wiped state, and occupied counts a pending write.
  reg        wipe;
  reg        write_pending;
  reg [63:0] pending_select;
  reg [7:0]  pending_exponent;
  reg [6:0]  pending_count;
  reg        pending_error;
  reg        pending_complete;

  always @(posedge clk) begin
    wipe <= ~reset_n | clear;
    write_pending <= write_enable;
    pending_select <= slot_select;
    pending_exponent <= write_exponent;
    pending_count <= write_count;
    pending_error <= write_error;
    pending_complete <= write_complete;
  end

  // each entry keeps whether one more contribution completes it, so the scan does not
  // compare the count behind the read multiplexer. The peer count only changes at a
  // clear, which sets the flag of every entry for a count of zero.
  wire wiped_complete = cfg_peers_minus_one == 7'd0;
  wire next_complete = wipe ? wiped_complete : pending_complete;

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_entry
      reg [7:0] exponent;
      reg [6:0] count;
      reg       error;
      reg       complete;
      wire      entry_clock;

      are_clock_gate u_gate (
        .clk        (clk),
        .enable     (wipe | (write_pending & pending_select[s])),
        .test_enable(scan_en),
        .gated_clock(entry_clock)
      );

      always @(posedge entry_clock) begin
        if (wipe) begin
          count <= 7'd0;
          error <= 1'b0;
        end else begin
          count <= pending_count;
          error <= pending_error;
        end
        exponent <= pending_exponent;
        complete <= next_complete;
      end

      assign entry_exponent[s] = exponent;
      assign entry_count[s] = count;
      assign entry_error[s] = error;
      assign entry_occupied[s] = |count;
      assign entry_complete[s] = complete;
    end
  endgenerate

  reg [7:0] selected_exponent;
  reg [6:0] selected_count;
  integer k;

  always @(*) begin
    selected_exponent = 8'd0;
    selected_count = 7'd0;
    for (k = 0; k < 64; k = k + 1) begin
      selected_exponent = selected_exponent | (entry_exponent[k] & {8{slot_select[k]}});
      selected_count = selected_count | (entry_count[k] & {7{slot_select[k]}});
    end
  end

  wire [63:0] pending_mask = pending_select & {64{write_pending}};

  assign read_exponent = selected_exponent;
  assign read_count = selected_count & {7{~wipe}};
  assign read_error = ~wipe & |(entry_error & slot_select);
  assign read_occupied = ~wipe & |(entry_occupied & slot_select);
  assign read_complete = wipe ? wiped_complete : |(entry_complete & slot_select);
  assign occupied = ~wipe & (|(entry_occupied & ~pending_mask) | (write_pending & |pending_count));

endmodule

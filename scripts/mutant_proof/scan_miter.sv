module scan_miter (
  input wire         clk,
  input wire         reset_n,
  input wire         scan_en,
  input wire [6:0]   cfg_peers_minus_one,
  input wire         cfg_load,
  input wire         row_valid,
  input wire [3:0]   row_write,
  input wire         row_last,
  input wire [5:0]   row_slot,
  input wire [15:0]  row_sign,
  input wire [127:0] row_exp,
  input wire [255:0] row_sig,
  input wire [15:0]  row_max,
  input wire         block_error,
  input wire         credit_return,
  input wire         lane_add_valid
);

  wire         issue_valid       [0:1];
  wire [1:0]   issue_row         [0:1];
  wire [5:0]   issue_slot        [0:1];
  wire [7:0]   issue_exponent    [0:1];
  wire [4:0]   issue_shift       [0:1];
  wire         issue_fresh       [0:1];
  wire         issue_complete    [0:1];
  wire         issue_error       [0:1];
  wire [7:0]   issue_sign        [0:1];
  wire [63:0]  issue_exp         [0:1];
  wire [127:0] issue_sig         [0:1];
  wire         acc_read_enable   [0:1];
  wire [6:0]   acc_read_address  [0:1];
  wire         block_free        [0:1];
  wire         slots_dropped     [0:1];
  wire         idle              [0:1];

  are_scan original (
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
    .lane_add_valid     (lane_add_valid),
    .issue_valid        (issue_valid[0]),
    .issue_row          (issue_row[0]),
    .issue_slot         (issue_slot[0]),
    .issue_exponent     (issue_exponent[0]),
    .issue_shift        (issue_shift[0]),
    .issue_fresh        (issue_fresh[0]),
    .issue_complete     (issue_complete[0]),
    .issue_error        (issue_error[0]),
    .issue_sign         (issue_sign[0]),
    .issue_exp          (issue_exp[0]),
    .issue_sig          (issue_sig[0]),
    .acc_read_enable    (acc_read_enable[0]),
    .acc_read_address   (acc_read_address[0]),
    .block_free         (block_free[0]),
    .event_slots_dropped(slots_dropped[0]),
    .idle               (idle[0])
  );

  mutant_are_scan mutant (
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
    .lane_add_valid     (lane_add_valid),
    .issue_valid        (issue_valid[1]),
    .issue_row          (issue_row[1]),
    .issue_slot         (issue_slot[1]),
    .issue_exponent     (issue_exponent[1]),
    .issue_shift        (issue_shift[1]),
    .issue_fresh        (issue_fresh[1]),
    .issue_complete     (issue_complete[1]),
    .issue_error        (issue_error[1]),
    .issue_sign         (issue_sign[1]),
    .issue_exp          (issue_exp[1]),
    .issue_sig          (issue_sig[1]),
    .acc_read_enable    (acc_read_enable[1]),
    .acc_read_address   (acc_read_address[1]),
    .block_free         (block_free[1]),
    .event_slots_dropped(slots_dropped[1]),
    .idle               (idle[1])
  );

  // environment history
  reg       started = 1'b0;
  reg       settled = 1'b0;
  reg [1:0] reset_cycles = 2'd0;
  reg [1:0] blocks_held = 2'd0;
  reg [1:0] row_history = 2'd0;
  reg [1:0] idle_history = 2'd0;
  reg [1:0] empty_history = 2'd0;
  reg       load_previous = 1'b0;
  reg       wipe_previous = 1'b0;
  reg [1:0] issue_history = 2'd0;
  reg [1:0] reset_history = 2'd0;
  reg [6:0] peers_previous = 7'd0;
  reg [3:0] rows_seen = 4'd0;
  reg [5:0] block_slot = 6'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
    reset_cycles <= reset_n ? 2'd0 : (reset_cycles == 2'd3) ? 2'd3 : reset_cycles + 2'd1;
    if (!reset_n)
      blocks_held <= 2'd0;
    else
      blocks_held <= blocks_held + {1'b0, row_valid & row_last} - {1'b0, block_free[0]};
    row_history <= {row_history[0], row_valid};
    idle_history <= {idle_history[0], idle[0]};
    empty_history <= {empty_history[0], started && blocks_held == 2'd0};
    load_previous <= cfg_load;
    wipe_previous <= original.u_block_state.wipe;
    issue_history <= {issue_history[0], original.issue};
    reset_history <= {reset_history[0], reset_n};
    peers_previous <= cfg_peers_minus_one;
    if (!reset_n | (row_valid & row_last))
      rows_seen <= 4'd0;
    else if (row_valid)
      rows_seen <= rows_seen | row_write;
    if (row_valid)
      block_slot <= row_slot;
  end

  // power-up
  // Both resets are asserted at power-up, and the proof starts from an arbitrary state inside that reset.
  // The history below starts from its initial values, which the induction must be told.
  always @(*) begin
    if (!started) begin
      reset_at_power_up: assume (!reset_n);
      history_at_power_up: assume (reset_cycles == 2'd0 && !settled && blocks_held == 2'd0
        && row_history == 2'd0 && idle_history == 2'd0 && empty_history == 2'd0 && !load_previous && rows_seen == 4'd0
        && block_slot == 6'd0 && !wipe_previous && issue_history == 2'd0 && reset_history == 2'd0);
    end
  end

  // rst_n minimum assertion: at least two edges of the synchronizer output
  always @(*) begin
    if (reset_n)
      reset_two_edges: assume (reset_cycles != 2'd1);
  end

  // func mode
  always @(*) begin
    func_mode: assume (!scan_en);
  end

  // row buffer space: the realigner starts a block only while fewer than three are held
  always @(*) begin
    if (row_valid)
      row_buffer_space: assume (blocks_held != 2'd3);
  end

  // unpack words: two rows a BF16 word and one an FP32 word, four rows and one slot a block
  always @(*) begin
    if (row_valid) begin
      unpack_rows: assume (row_write == 4'h3 || row_write == 4'hc || row_write == 4'h1 || row_write == 4'h2 || row_write == 4'h4 || row_write == 4'h8);
      if (rows_seen != 4'd0)
        block_one_slot: assume (row_slot == block_slot);
    end
    if (row_valid & row_last)
      block_four_rows: assume ((rows_seen | row_write) == 4'hf && (rows_seen & row_write) == 4'h0);
  end

  // no transfer while in reset: the port register and the realigner lie between the port and the row buffer
  always @(*) begin
    if (!reset_history[0])
      no_row_after_reset: assume (!row_valid);
  end

  // the peer count comes from the shadow, which changes only in the cycle of cfg_load or after a reset
  always @(*) begin
    if (started && cfg_peers_minus_one != peers_previous)
      peers_from_shadow: assume (cfg_load || !reset_history[0]);
  end

  // configuration load: drained two cycles before the pulse, and no new packet until the edge after it
  always @(*) begin
    if (cfg_load & reset_n)
      load_drained: assume (idle_history[1] && empty_history[1] && row_history == 2'b00 && !row_valid);
    if (load_previous & reset_n)
      load_holds_rows: assume (!row_valid);
  end

  // outputs
  // Issue fields are compared with issue_valid, since the lanes and the requantizer sample them only then.
  // The search for counterexamples leaves out the row data, which no mutant of this harness touches.
  always @(*) begin
    if (started) begin
      equal_issue_valid: assert (issue_valid[0] == issue_valid[1]);
      if (issue_valid[0]) begin
        equal_issue_row: assert (issue_row[0] == issue_row[1]);
        equal_issue_slot: assert (issue_slot[0] == issue_slot[1]);
        equal_issue_exponent: assert (issue_exponent[0] == issue_exponent[1]);
        equal_issue_shift: assert (issue_shift[0] == issue_shift[1]);
        equal_issue_fresh: assert (issue_fresh[0] == issue_fresh[1]);
        equal_issue_complete: assert (issue_complete[0] == issue_complete[1]);
        equal_issue_error: assert (issue_error[0] == issue_error[1]);
`ifdef HELPERS
        equal_issue_sign: assert (issue_sign[0] == issue_sign[1]);
        equal_issue_exp: assert (issue_exp[0] == issue_exp[1]);
        equal_issue_sig: assert (issue_sig[0] == issue_sig[1]);
`endif
      end
      equal_read_enable: assert (acc_read_enable[0] == acc_read_enable[1]);
      if (acc_read_enable[0])
        equal_read_address: assert (acc_read_address[0] == acc_read_address[1]);
      equal_block_free: assert (block_free[0] == block_free[1]);
      equal_slots_dropped: assert (slots_dropped[0] == slots_dropped[1]);
      equal_idle: assert (idle[0] == idle[1]);
    end
  end

  // induction strengthening
  // Counted from the original copy: the blocks the environment holds are the full row-buffer entries and the one issuing,
  // an empty row buffer around each wipe, and no issue in the two cycles after one.
`ifdef HELPERS
  wire [1:0] entries_full = {1'b0, original.entry_full[0]} + {1'b0, original.entry_full[1]} + {1'b0, original.entry_full[2]};

  function [1:0] after;
    input [1:0] entry;
    input [1:0] steps;
    after = (entry + steps >= 3) ? entry + steps - 2'd3 : entry + steps;
  endfunction

  always @(*) begin
    if (started) begin
      head_one_hot: assert (original.head_select == (3'b001 << original.head));
      write_after_full: assert (original.write_entry == after(original.head, entries_full));
      full_from_head: assert (original.entry_full[after(original.head, 2'd0)] == (entries_full >= 2'd1)
        && original.entry_full[after(original.head, 2'd1)] == (entries_full >= 2'd2)
        && original.entry_full[after(original.head, 2'd2)] == (entries_full == 2'd3));
      head_in_range: assert (original.head != 2'd3 && original.write_entry != 2'd3);
      held_counts_blocks: assert ({1'b0, blocks_held} == {1'b0, entries_full} + {2'b0, original.phase != 2'd0});
      if (original.u_block_state.wipe | wipe_previous | (cfg_load & reset_n))
        empty_at_wipe: assert (original.entry_full == 3'd0);
      if (issue_history != 2'b00)
        issue_spacing: assert (!original.issue);
      if (original.phase != 2'd0)
        rows_issuing: assert (original.row_issue_valid);
      if (issue_history[0])
        first_row: assert (original.phase == 2'd1 || !reset_history[0]);
      if (issue_history[1])
        second_row: assert (original.phase == 2'd2 || reset_history != 2'b11);
      if (reset_history != 2'b11)
        empty_after_reset: assert (original.entry_full == 3'd0);
      wipe_registered: assert (original.u_block_state.wipe == (!reset_history[0] || load_previous));
      write_registered: assert (original.u_block_state.write_pending == issue_history[0]);
      if (!settled)
        power_up_in_reset: assert (!reset_n && !reset_history[0]);
      if (settled)
        select_decoded: assert (original.head_slot_select == (64'd1 << original.head_slot));
      if (empty_history[0] && !row_history[0])
        drained_one: assert (original.entry_full == 3'd0 && original.phase == 2'd0 && !issue_history[0]);
      if (empty_history[1] && row_history == 2'b00)
        drained_two: assert (original.entry_full == 3'd0 && original.phase == 2'd0 && issue_history == 2'b00);
    end
  end
`endif

  `include "scan_state.svh"

endmodule

module are_scan (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire [6:0]   cfg_peers_minus_one,
  input  wire         cfg_load,
  input  wire         row_valid,
  input  wire         row_index,
  input  wire [1:0]   row_half,
  input  wire         row_last,
  input  wire [5:0]   row_slot,
  input  wire [15:0]  row_sign,
  input  wire [127:0] row_exp,
  input  wire [255:0] row_sig,
  input  wire [7:0]   exponent_earlier,
  input  wire [7:0]   exponent_latest,
  input  wire         block_error,
  input  wire         credit_return,
  input  wire         lane_write_valid,
  output wire         issue_valid,
  output wire         issue_row,
  output wire [5:0]   issue_slot,
  output wire [7:0]   issue_exponent,
  output wire [4:0]   issue_shift,
  output wire         issue_fresh,
  output wire         issue_complete,
  output wire         issue_error,
  output wire [15:0]  issue_sign,
  output wire [127:0] issue_exp,
  output wire [255:0] issue_sig,
  output wire         acc_read_enable,
  output wire [6:0]   acc_read_address,
  output wire         block_free,
  output wire         event_slots_dropped,
  output wire         idle
);

  localparam HALF = 8 + 64 + 128;

  // row buffer
  // three entries of two rows, each row in two halves so that an fp32 word fills one half
  reg  [1:0] write_entry;
  reg  [1:0] head;
  reg  [2:0] head_select;
  reg  [2:0] entry_full;
  wire [5:0] entry_slot [0:2];
  wire [7:0] entry_earlier [0:2];
  wire [7:0] entry_latest [0:2];
  wire [2:0] entry_error;

  wire [HALF-1:0] incoming [0:1];

  assign incoming[0] = {row_sign[7:0], row_exp[63:0], row_sig[127:0]};
  assign incoming[1] = {row_sign[15:8], row_exp[127:64], row_sig[255:128]};

  wire [2*HALF-1:0] stored_row [0:5];

  genvar e, r, h;
  generate
    for (e = 0; e < 3; e = e + 1) begin : g_entry
      reg  [5:0] slot;
      reg  [7:0] earlier;
      reg  [7:0] latest;
      reg        error;
      wire       entry_clock;

      are_clock_gate u_gate (
        .clk        (clk),
        .enable     (row_valid & (write_entry == e)),
        .test_enable(scan_en),
        .gated_clock(entry_clock)
      );

      always @(posedge entry_clock) begin
        slot <= row_slot;
        earlier <= exponent_earlier;
        latest <= exponent_latest;
        error <= block_error;
      end

      assign entry_slot[e] = slot;
      assign entry_earlier[e] = earlier;
      assign entry_latest[e] = latest;
      assign entry_error[e] = error;

      for (r = 0; r < 2; r = r + 1) begin : g_row
        for (h = 0; h < 2; h = h + 1) begin : g_half
          reg  [HALF-1:0] data;
          wire            half_clock;

          are_clock_gate u_gate (
            .clk        (clk),
            .enable     (row_valid & (write_entry == e) & (row_index == r) & row_half[h]),
            .test_enable(scan_en),
            .gated_clock(half_clock)
          );

          always @(posedge half_clock) begin
            data <= incoming[h];
          end
        end
        assign stored_row[2*e+r] = {g_half[1].data, g_half[0].data};
      end
    end
  endgenerate

  // scan decision
  // every term is a register, so the decision is a few gates ahead of its wide fanout
  reg        second_phase;
  reg  [1:0] issued_entry;
  reg        hazard;
  reg        credit_available;
  reg  [3:0] credits;
  reg  [5:0] head_slot;
  reg  [7:0] prior_exponent;
  reg  [7:0] prior_count;
  reg        prior_occupied;
  reg        prior_complete;
  reg        prior_error;

  // head_select is a one-hot copy of head with few loads, so that the exponent and the
  // issue do not wait on the buffered head that selects the stored rows
  wire       head_full = |(head_select & entry_full);
  wire [7:0] head_earlier = ({8{head_select[0]}} & entry_earlier[0]) | ({8{head_select[1]}} & entry_earlier[1]) | ({8{head_select[2]}} & entry_earlier[2]);
  wire [7:0] head_latest = ({8{head_select[0]}} & entry_latest[0]) | ({8{head_select[1]}} & entry_latest[1]) | ({8{head_select[2]}} & entry_latest[2]);
  wire       head_error = |(head_select & entry_error);

  wire issue = head_full & ~second_phase & ~hazard & (~prior_complete | credit_available);

  // block exponent and stored-sum shift
  // prior_exponent reads as zero for an empty slot, so the maximum of the three is E
  wire       earlier_wins = head_earlier >= head_latest;
  wire       earlier_over_prior = head_earlier >= prior_exponent;
  wire       latest_over_prior = head_latest >= prior_exponent;
  wire       input_over_prior = earlier_wins ? earlier_over_prior : latest_over_prior;
  wire [7:0] earlier_increase = head_earlier - prior_exponent;
  wire [7:0] latest_increase = head_latest - prior_exponent;
  wire [7:0] input_exponent = earlier_wins ? head_earlier : head_latest;
  wire [7:0] increase = earlier_wins ? earlier_increase : latest_increase;
  wire [7:0] exponent = input_over_prior ? input_exponent : prior_exponent;
  wire [4:0] increase_limited = (increase > 8'd31) ? 5'd31 : increase[4:0];
  wire [4:0] shift = (prior_occupied & input_over_prior) ? increase_limited : 5'd0;
  wire       error = head_error | prior_error;

  // block state
  wire       single_peer = cfg_peers_minus_one == 7'd0;
  wire [7:0] peers_less_two = {1'b0, cfg_peers_minus_one} - 8'd1;
  wire       prior_complete_after = single_peer | (prior_count >= peers_less_two);
  wire [7:0] state_exponent;
  wire [7:0] state_count;
  wire       state_error;
  wire       state_occupied;
  wire       state_complete;
  wire       occupied;

  are_block_state u_block_state (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_peers_minus_one(cfg_peers_minus_one),
    .read_slot          (head_slot),
    .read_exponent      (state_exponent),
    .read_count         (state_count),
    .read_error         (state_error),
    .read_occupied      (state_occupied),
    .read_complete      (state_complete),
    .write_enable       (issue),
    .write_slot         (head_slot),
    .write_exponent     (exponent),
    .write_count        (prior_complete ? 8'd0 : prior_count + 8'd1),
    .write_error        (~prior_complete & error),
    .write_complete     (prior_complete ? single_peer : prior_complete_after),
    .clear              (cfg_load),
    .occupied           (occupied)
  );

  // interlock
  reg [5:0] lock_slot [0:1];
  reg [1:0] lock_count [0:1];
  reg       lock_pick;

  wire [1:0] lock_match;

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_lock
      assign lock_match[k] = (lock_slot[k] == head_slot) & lock_count[k][1];

      always @(posedge clk) begin
        if (!reset_n) begin
          lock_count[k] <= 2'd0;
        end else if (issue & (lock_pick == k)) begin
          lock_count[k] <= 2'd3;
        end else if (lock_count[k] != 2'd0) begin
          lock_count[k] <= lock_count[k] - 2'd1;
        end
      end

      always @(posedge clk) begin
        if (issue & (lock_pick == k))
          lock_slot[k] <= head_slot;
      end
    end
  endgenerate

  // credits
  wire [3:0] credits_next = credits - {3'd0, issue & prior_complete} + {3'd0, credit_return};

  // head slot, taken from the entry that is head in the next cycle, or from the row
  // being written into it
  wire [1:0] head_step = (head == 2'd2) ? 2'd0 : head + 2'd1;
  wire [1:0] head_next = issue ? head_step : head;
  wire       slot_arriving = row_valid & (write_entry == head_next);
  wire [5:0] head_slot_next = slot_arriving ? row_slot : entry_slot[head_next];

  // control
  // the prefetched slot state and the hazard are taken one cycle ahead for the block at
  // the head. They are stale only in the cycle after an issue, when nothing can issue.
  // A write to the head's own slot in that cycle is held off by the interlock for three
  // more cycles, after which the prefetch has read it.
  integer n;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_entry <= 2'd0;
      head <= 2'd0;
      head_select <= 3'b001;
      entry_full <= 3'd0;
      second_phase <= 1'b0;
      hazard <= 1'b0;
      credits <= 4'd8;
      credit_available <= 1'b1;
      prior_complete <= 1'b0;
      prior_occupied <= 1'b0;
      lock_pick <= 1'b0;
    end else begin
      if (row_valid & row_last)
        write_entry <= (write_entry == 2'd2) ? 2'd0 : write_entry + 2'd1;
      head <= head_next;
      if (issue)
        head_select <= {head_select[1:0], head_select[2]};
      for (n = 0; n < 3; n = n + 1) begin
        if (row_valid & row_last & (write_entry == n[1:0]))
          entry_full[n] <= 1'b1;
        else if (issue & (head == n[1:0]))
          entry_full[n] <= 1'b0;
      end
      second_phase <= issue;
      hazard <= |lock_match;
      credits <= credits_next;
      credit_available <= credits_next != 4'd0;
      prior_complete <= state_complete;
      prior_occupied <= state_occupied;
      if (issue)
        lock_pick <= ~lock_pick;
    end
  end

  always @(posedge clk) begin
    if (issue)
      issued_entry <= head;
    head_slot <= head_slot_next;
    prior_exponent <= state_exponent & {8{state_occupied}};
    prior_count <= state_count;
    prior_error <= state_error;
  end

  // accumulator read port, registered for the cycle that presents it
  reg       read_enable;
  reg [6:0] read_address;
  wire      head_filling = row_valid & row_last & (write_entry == head);

  always @(posedge clk) begin
    if (!reset_n)
      read_enable <= 1'b0;
    else
      read_enable <= issue | head_full | head_filling;
    read_address <= {head_slot, issue};
  end

  // issue registers
  reg         row_issue_valid;
  reg         row_issue_row;
  reg [5:0]   row_issue_slot;
  reg [7:0]   row_issue_exponent;
  reg [4:0]   row_issue_shift;
  reg         row_issue_fresh;
  reg         row_issue_complete;
  reg         row_issue_error;
  reg         lane_add_valid;
  reg         slots_dropped;

  always @(posedge clk) begin
    if (!reset_n) begin
      row_issue_valid <= 1'b0;
      row_issue_row <= 1'b0;
      lane_add_valid <= 1'b0;
      slots_dropped <= 1'b0;
    end else begin
      row_issue_valid <= issue | second_phase;
      row_issue_row <= second_phase;
      lane_add_valid <= row_issue_valid;
      slots_dropped <= cfg_load & occupied;
    end
  end

  always @(posedge clk) begin
    if (!second_phase) begin
      row_issue_slot <= head_slot;
      row_issue_exponent <= exponent;
      row_issue_shift <= shift;
      row_issue_fresh <= ~prior_occupied;
      row_issue_complete <= prior_complete;
      row_issue_error <= error;
    end
  end

  wire [2*HALF-1:0] selected_row = second_phase ? stored_row[2*issued_entry+1] : stored_row[2*head];
  wire              row_clock;

  are_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (second_phase | head_full),
    .test_enable(scan_en),
    .gated_clock(row_clock)
  );

  reg [2*HALF-1:0] issue_data;

  always @(posedge row_clock) begin
    issue_data <= selected_row;
  end

  assign issue_valid = row_issue_valid;
  assign issue_row = row_issue_row;
  assign issue_slot = row_issue_slot;
  assign issue_exponent = row_issue_exponent;
  assign issue_shift = row_issue_shift;
  assign issue_fresh = row_issue_fresh;
  assign issue_complete = row_issue_complete;
  assign issue_error = row_issue_error;
  assign issue_sign = {issue_data[2*HALF-1:2*HALF-8], issue_data[HALF-1:HALF-8]};
  assign issue_exp = {issue_data[2*HALF-9:2*HALF-72], issue_data[HALF-9:HALF-72]};
  assign issue_sig = {issue_data[HALF+127:HALF], issue_data[127:0]};
  assign acc_read_enable = read_enable;
  assign acc_read_address = read_address;
  assign block_free = second_phase;
  assign event_slots_dropped = slots_dropped;
  assign idle = ~(second_phase | row_issue_valid | lane_add_valid | lane_write_valid);

endmodule

module are_scan (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire [6:0]   cfg_peers_minus_one,
  input  wire         cfg_load,
  input  wire         row_valid,
  input  wire [3:0]   row_write,
  input  wire         row_last,
  input  wire [5:0]   row_slot,
  input  wire [15:0]  row_sign,
  input  wire [127:0] row_exp,
  input  wire [255:0] row_sig,
  input  wire [15:0]  row_max,
  input  wire         block_error,
  input  wire         credit_return,
  input  wire         lane_add_valid,
  output wire         issue_valid,
  output wire [1:0]   issue_row,
  output wire [5:0]   issue_slot,
  output wire [7:0]   issue_exponent,
  output wire [4:0]   issue_shift,
  output wire         issue_fresh,
  output wire         issue_complete,
  output wire         issue_error,
  output wire [7:0]   issue_sign,
  output wire [63:0]  issue_exp,
  output wire [127:0] issue_sig,
  output wire         acc_read_enable,
  output wire [6:0]   acc_read_address,
  output wire         block_free,
  output wire         event_slots_dropped,
  output wire         idle
);

  localparam ROW = 8 + 64 + 128;

  // row buffer
  // three entries of four rows. Even rows come from the lower half of an unpacked word
  // and odd rows from the upper half, each with its exponent maximum.
  reg  [1:0] write_entry;
  reg  [1:0] head;
  reg  [2:0] head_select;
  reg  [2:0] entry_full;
  wire [5:0] entry_slot [0:2];
  wire [2:0] entry_error;
  wire [95:0] entry_max;

  wire [ROW-1:0] incoming [0:1];

  assign incoming[0] = {row_sign[7:0], row_exp[63:0], row_sig[127:0]};
  assign incoming[1] = {row_sign[15:8], row_exp[127:64], row_sig[255:128]};

  wire [ROW-1:0] stored_row [0:11];

  genvar e, r;
  generate
    for (e = 0; e < 3; e = e + 1) begin : g_entry
      reg  [5:0] slot;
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
        error <= block_error;
      end

      assign entry_slot[e] = slot;
      assign entry_error[e] = error;

      for (r = 0; r < 4; r = r + 1) begin : g_row
        reg  [ROW-1:0] data;
        reg  [7:0]     maximum;
        wire           row_clock;

        are_clock_gate u_gate (
          .clk        (clk),
          .enable     (row_valid & (write_entry == e) & row_write[r]),
          .test_enable(scan_en),
          .gated_clock(row_clock)
        );

        always @(posedge row_clock) begin
          data <= incoming[r%2];
          maximum <= row_max[8*(r%2)+7:8*(r%2)];
        end

        assign stored_row[4*e+r] = data;
        assign entry_max[32*e+8*r+7:32*e+8*r] = maximum;
      end
    end
  endgenerate

  // scan decision
  // every term is a register, so the decision is a few gates ahead of its wide fanout
  reg  [1:0] phase;
  reg        credit_available;
  reg  [3:0] credits;
  reg  [5:0] head_slot;
  reg  [63:0] head_slot_select;
  reg  [7:0] prior_exponent;
  reg  [6:0] prior_count;
  reg        prior_occupied;
  reg        prior_complete;
  reg        prior_error;

  // head_select is a one-hot copy of head with few loads, so that the exponent and the
  // issue do not wait on the buffered head that selects the stored rows
  wire        head_full = |(head_select & entry_full);
  wire [31:0] head_max = ({32{head_select[0]}} & entry_max[31:0]) | ({32{head_select[1]}} & entry_max[63:32]) | ({32{head_select[2]}} & entry_max[95:64]);
  wire        head_error = |(head_select & entry_error);

  // a block takes the lanes for four cycles, one row a cycle
  wire rows_pending = phase != 2'd0;
  wire issue = head_full & ~rows_pending & (~prior_complete | credit_available);

  // block exponent and stored-sum shift
  // The four row maxima and the stored exponent, which reads as zero for an empty slot,
  // meet in one level of comparators, and a tie goes to a row. Each row's increase over
  // the stored exponent is limited in parallel and picked by the same winner.
  wire [7:0]  candidate [0:4];
  wire [24:0] order;
  wire [4:0]  wins;
  wire [39:0] picked;
  wire [19:0] picked_increase;

  genvar a, b;
  generate
    for (a = 0; a < 4; a = a + 1) begin : g_row_candidate
      assign candidate[a] = head_max[8*a+7:8*a];
    end
    assign candidate[4] = prior_exponent;

    for (a = 0; a < 5; a = a + 1) begin : g_candidate
      for (b = a; b < 5; b = b + 1) begin : g_rival
        if (a == b) begin : g_self
          assign order[5*a+b] = 1'b1;
        end else begin : g_other
          assign order[5*a+b] = candidate[a] >= candidate[b];
          assign order[5*b+a] = ~order[5*a+b];
        end
      end
      assign wins[a] = &order[5*a+4:5*a];
      assign picked[8*a+7:8*a] = {8{wins[a]}} & candidate[a];
    end

    for (a = 0; a < 4; a = a + 1) begin : g_increase
      wire [7:0] increase = candidate[a] - prior_exponent;
      wire [4:0] limited = (|increase[7:5]) ? 5'd31 : increase[4:0];
      assign picked_increase[5*a+4:5*a] = {5{wins[a]}} & limited;
    end
  endgenerate

  wire [7:0] exponent = picked[7:0] | picked[15:8] | picked[23:16] | picked[31:24] | picked[39:32];
  wire [4:0] increase_limited = picked_increase[4:0] | picked_increase[9:5] | picked_increase[14:10] | picked_increase[19:15];
  wire [4:0] shift = increase_limited & {5{prior_occupied}};
  wire       error = head_error | prior_error;

  // block state
  wire       single_peer = cfg_peers_minus_one == 7'd0;
  wire [6:0] peers_less_two = cfg_peers_minus_one - 7'd1;
  wire       prior_complete_after = single_peer | (prior_count >= peers_less_two);
  wire [7:0] state_exponent;
  wire [6:0] state_count;
  wire       state_error;
  wire       state_occupied;
  wire       state_complete;
  wire       occupied;

  are_block_state u_block_state (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_peers_minus_one(cfg_peers_minus_one),
    .slot_select        (head_slot_select),
    .read_exponent      (state_exponent),
    .read_count         (state_count),
    .read_error         (state_error),
    .read_occupied      (state_occupied),
    .read_complete      (state_complete),
    .write_enable       (issue),
    .write_exponent     (exponent),
    .write_count        (prior_complete ? 7'd0 : prior_count + 7'd1),
    .write_error        (~prior_complete & error),
    .write_complete     (prior_complete ? single_peer : prior_complete_after),
    .clear              (cfg_load),
    .occupied           (occupied)
  );

  // credits
  wire [3:0] credits_next = credits - {3'd0, issue & prior_complete} + {3'd0, credit_return};

  // head slot, taken from the entry that is head in the next cycle, or from the row
  // being written into it
  wire [1:0] head_step = (head == 2'd2) ? 2'd0 : head + 2'd1;
  wire [1:0] head_next = issue ? head_step : head;
  wire       slot_arriving = row_valid & (write_entry == head_next);
  wire [5:0] head_slot_next = slot_arriving ? row_slot : entry_slot[head_next];

  // the same choice over one-hot copies: each candidate slot is decoded from its own
  // register or input in parallel with the issue, so that head_slot_select loads in the
  // cycle that head_slot does and always holds its one-hot
  wire [63:0] row_slot_decoded = 64'd1 << row_slot;
  wire [63:0] entry_slot_decoded [0:2];
  assign entry_slot_decoded[0] = 64'd1 << entry_slot[0];
  assign entry_slot_decoded[1] = 64'd1 << entry_slot[1];
  assign entry_slot_decoded[2] = 64'd1 << entry_slot[2];
  wire [63:0] head_slot_select_next = slot_arriving ? row_slot_decoded : entry_slot_decoded[head_next];

  // control
  // The slot state is read one cycle ahead for the block at the head. A block writes
  // its slot state in its scan cycle and the next scan cycle comes four cycles later,
  // so the prefetch has always read the write before it is used.
  integer n;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_entry <= 2'd0;
      head <= 2'd0;
      head_select <= 3'b001;
      entry_full <= 3'd0;
      phase <= 2'd0;
      credits <= 4'd8;
      credit_available <= 1'b1;
      prior_complete <= 1'b0;
      prior_occupied <= 1'b0;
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
      if (issue | rows_pending)
        phase <= phase + 2'd1;
      credits <= credits_next;
      credit_available <= credits_next != 4'd0;
      prior_complete <= state_complete;
      prior_occupied <= state_occupied;
    end
  end

  always @(posedge clk) begin
    head_slot <= head_slot_next;
    head_slot_select <= head_slot_select_next;
    prior_exponent <= state_exponent & {8{state_occupied}};
    prior_count <= state_count;
    prior_error <= state_error;
  end

  // issue registers
  reg         row_issue_valid;
  reg [1:0]   row_issue_row;
  reg [5:0]   row_issue_slot;
  reg [7:0]   row_issue_exponent;
  reg [4:0]   row_issue_shift;
  reg         row_issue_fresh;
  reg         row_issue_complete;
  reg         row_issue_error;
  reg         slots_dropped;

  always @(posedge clk) begin
    if (!reset_n) begin
      row_issue_valid <= 1'b0;
      slots_dropped <= 1'b0;
    end else begin
      row_issue_valid <= issue | rows_pending;
      slots_dropped <= cfg_load & occupied;
    end
  end

  // the block fields load in every cycle without rows pending, to keep the issue off
  // their enables, and hold for the four rows of an issued block
  always @(posedge clk) begin
    row_issue_row <= phase;
    if (!rows_pending) begin
      row_issue_slot <= head_slot;
      row_issue_exponent <= exponent;
      row_issue_shift <= shift;
      row_issue_fresh <= ~prior_occupied;
      row_issue_complete <= prior_complete;
      row_issue_error <= error;
    end
  end

  // row select
  // one-hot over the twelve stored rows: row 0 of the head while no rows are pending,
  // then rows 1 to 3 of the issued entry
  reg [11:0] row_pick;

  wire row_continues = issue | (phase == 2'd1) | (phase == 2'd2);
  wire [11:0] head_first_row = {3'b000, head_select[2], 3'b000, head_select[1], 3'b000, head_select[0]};

  always @(posedge clk) begin
    if (!reset_n)
      row_pick <= 12'd1;
    else
      row_pick <= row_continues ? {row_pick[10:0], 1'b0} : head_first_row;
  end

  reg [ROW-1:0] selected_row;
  integer k;

  always @(*) begin
    selected_row = {ROW{1'b0}};
    for (k = 0; k < 12; k = k + 1)
      selected_row = selected_row | (stored_row[k] & {ROW{row_pick[k]}});
  end

  wire row_clock;

  are_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (head_full | rows_pending),
    .test_enable(scan_en),
    .gated_clock(row_clock)
  );

  reg [ROW-1:0] issue_data;

  always @(posedge row_clock) begin
    issue_data <= selected_row;
  end

  // accumulator read port
  // Rows 0 and 1 share a word and rows 2 and 3 the next one. The address comes from a
  // register, which holds the head's first word while no rows are pending. The enable is
  // the issue itself in the scan cycle, so that every read is followed by its writes.
  reg [6:0] read_address;

  wire second_word = (phase == 2'd1) | (phase == 2'd2);

  always @(posedge clk) begin
    read_address <= second_word ? {row_issue_slot, 1'b1} : {head_slot, 1'b0};
  end

  assign issue_valid = row_issue_valid;
  assign issue_row = row_issue_row;
  assign issue_slot = row_issue_slot;
  assign issue_exponent = row_issue_exponent;
  assign issue_shift = row_issue_shift;
  assign issue_fresh = row_issue_fresh;
  assign issue_complete = row_issue_complete;
  assign issue_error = row_issue_error;
  assign issue_sign = issue_data[ROW-1:ROW-8];
  assign issue_exp = issue_data[ROW-9:128];
  assign issue_sig = issue_data[127:0];
  assign acc_read_enable = issue | rows_pending;
  assign acc_read_address = read_address;
  assign block_free = phase == 2'd3;
  assign event_slots_dropped = slots_dropped;
  assign idle = ~(rows_pending | row_issue_valid | lane_add_valid);

endmodule

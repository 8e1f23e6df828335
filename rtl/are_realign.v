module are_realign (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         cfg_format,
  input  wire         beat_valid,
  input  wire [255:0] beat_data,
  input  wire [15:0]  beat_null,
  input  wire [15:0]  beat_trail,
  input  wire         beat_pair_error,
  input  wire [5:0]   beat_user,
  input  wire         beat_last,
  output wire         take,
  input  wire         block_free,
  output wire         word_valid,
  output wire [255:0] word_data,
  output wire [127:0] word_exponent,
  output wire [15:0]  word_special,
  output wire [1:0]   word_index,
  output wire         word_first,
  output wire         word_last,
  output wire [5:0]   word_slot,
  output wire         event_keep_error,
  output wire         event_short_packet,
  output wire         idle
);

  reg         in_packet;
  reg         tail;
  reg         tail_flush;
  reg [3:0]   offset;
  reg         offset_zero;
  reg [1:0]   word;
  reg [5:0]   slot;
  reg         space;
  reg [1:0]   outstanding;
  reg [255:0] held;
  reg [15:0]  held_zero;
  reg [15:0]  held_ones;

  wire [1:0] final_word = cfg_format ? 2'd3 : 2'd1;
  wire       block_end = word == final_word;
  wire [1:0] word_step = block_end ? 2'd0 : word + 2'd1;

  // a word at index 0 opens a row buffer entry, so it waits for space
  wire go = space | (word != 2'd0);

  // first beat
  wire        first = ~in_packet;
  wire        all_null = &beat_null;
  reg  [3:0]  lead;

  integer k;
  always @(*) begin
    lead = 4'd0;
    for (k = 15; k >= 0; k = k - 1) begin
      if (!beat_null[k])
        lead = k[3:0];
    end
  end

  wire [3:0] start_offset = all_null ? 4'd0 : lead;
  wire       empty_packet = all_null & beat_last;

  // payload at or beyond the offset on a last beat needs one more word from the held beat
  wire trail_at_offset = beat_trail[offset];
  wire trail_below_offset = beat_trail[offset - 4'd1];

  // step
  wire beat_take = beat_valid & ~tail & go;
  wire tail_emit = tail & go;

  reg beat_emit;
  reg beat_flush;
  reg beat_partial;

  always @(*) begin
    if (first) begin
      beat_emit = ~empty_packet & (start_offset == 4'd0);
      beat_flush = ~empty_packet & (start_offset != 4'd0);
      beat_partial = ~beat_trail[15] | (start_offset != 4'd0);
    end else if (offset_zero) begin
      beat_emit = beat_trail[0];
      beat_flush = 1'b0;
      beat_partial = beat_trail[0] & ~beat_trail[15];
    end else begin
      beat_emit = 1'b1;
      beat_flush = trail_at_offset;
      beat_partial = trail_at_offset | ~trail_below_offset;
    end
  end

  wire emit = tail_emit | (beat_take & beat_emit);

  // index of the next word once this beat's own word has gone, and the flush word after it
  wire [1:0] word_after_beat = beat_emit ? word_step : word;
  wire [1:0] word_after_payload = beat_flush ? ((word_after_beat == final_word) ? 2'd0 : word_after_beat + 2'd1) : word_after_beat;
  wire       packet_end = beat_take & beat_last;
  wire       enter_tail = packet_end & (beat_flush | (word_after_payload != 2'd0));

  // halfword rotation across two beats
  // bits 14:7 of a halfword are the exponent field in both formats (the upper halfword
  // in fp32), so its zero and all-ones flags are taken before the rotation and rotated
  // with the data, which keeps them off the exponent maximum in the next stage
  wire [255:0] keep_mask;
  wire [15:0]  keep = beat_trail & {16{~tail}};
  wire [15:0]  incoming_zero;
  wire [15:0]  incoming_ones;

  genvar h;
  generate
    for (h = 0; h < 16; h = h + 1) begin : g_mask
      assign keep_mask[16*h+15:16*h] = {16{keep[h]}};
      assign incoming_zero[h] = ~keep[h] | (beat_data[16*h+14:16*h+7] == 8'h00);
      assign incoming_ones[h] = keep[h] & (beat_data[16*h+14:16*h+7] == 8'hff);
    end
  endgenerate

  wire [255:0] incoming = beat_data & keep_mask;
  wire [511:0] joined = {incoming, held};
  wire [255:0] rotated = joined[{1'b0, offset, 4'b0} +: 256];
  wire [255:0] aligned = offset_zero ? incoming : rotated;
  wire         fill = tail & ~tail_flush;
  wire [255:0] next_word = fill ? 256'd0 : aligned;

  wire [31:0] joined_zero = {incoming_zero, held_zero};
  wire [31:0] joined_ones = {incoming_ones, held_ones};
  wire [15:0] rotated_zero = joined_zero[{1'b0, offset} +: 16];
  wire [15:0] rotated_ones = joined_ones[{1'b0, offset} +: 16];
  wire [15:0] next_zero = fill ? 16'hffff : (offset_zero ? incoming_zero : rotated_zero);
  wire [15:0] next_ones = fill ? 16'h0000 : (offset_zero ? incoming_ones : rotated_ones);

  // lane exponents
  // lane i takes halfword i in bf16 and the upper halfword of element i mod 8 in fp32,
  // and the exponent is zero for a flushed, NaN or Inf element
  wire [127:0] next_exponent;
  wire [15:0]  next_special;

  generate
    for (h = 0; h < 16; h = h + 1) begin : g_lane
      localparam UPPER = 2 * (h % 8) + 1;

      wire [7:0] field = cfg_format ? next_word[16*UPPER+14:16*UPPER+7] : next_word[16*h+14:16*h+7];
      wire       zero = cfg_format ? next_zero[UPPER] : next_zero[h];
      wire       ones = cfg_format ? next_ones[UPPER] : next_ones[h];

      assign next_exponent[8*h+7:8*h] = field & {8{~zero & ~ones}};
      assign next_special[h] = ones;
    end
  endgenerate

  // tkeep checks
  wire [15:0] prefix;

  generate
    for (h = 0; h < 16; h = h + 1) begin : g_prefix
      if (h == 0) begin : g_bottom
        assign prefix[h] = ~beat_null[h];
      end else begin : g_upper
        assign prefix[h] = ~beat_null[h] | prefix[h-1];
      end
    end
  endgenerate

  wire [15:0] null_allowed = ({16{first}} & ~prefix) | ~beat_trail;
  wire        keep_bad = beat_pair_error | (|(beat_null & ~null_allowed)) | (first & all_null);

  // control
  always @(posedge clk) begin
    if (!reset_n) begin
      in_packet <= 1'b0;
      tail <= 1'b0;
      tail_flush <= 1'b0;
      offset <= 4'd0;
      offset_zero <= 1'b1;
      word <= 2'd0;
      space <= 1'b0;
      outstanding <= 2'd0;
    end else begin
      if (beat_take) begin
        if (beat_last) begin
          in_packet <= 1'b0;
          tail <= enter_tail;
          tail_flush <= beat_flush;
          if (!enter_tail) begin
            offset <= 4'd0;
            offset_zero <= 1'b1;
          end else if (first) begin
            offset <= start_offset;
            offset_zero <= start_offset == 4'd0;
          end
        end else begin
          in_packet <= 1'b1;
          if (first) begin
            offset <= start_offset;
            offset_zero <= start_offset == 4'd0;
          end
        end
      end else if (tail_emit) begin
        tail_flush <= 1'b0;
        if (block_end) begin
          tail <= 1'b0;
          offset <= 4'd0;
          offset_zero <= 1'b1;
        end
      end
      if (emit)
        word <= word_step;
      space <= ({1'b0, outstanding} + {2'b0, emit & (word == 2'd0)} - {2'b0, block_free}) < 3'd3;
      outstanding <= outstanding + {1'b0, emit & (word == 2'd0)} - {1'b0, block_free};
    end
  end

  always @(posedge clk) begin
    if (beat_take & first)
      slot <= beat_user;
    else if (emit & block_end)
      slot <= slot + 6'd1;
  end

  wire held_clock;

  are_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (beat_take),
    .test_enable(scan_en),
    .gated_clock(held_clock)
  );

  always @(posedge held_clock) begin
    held <= incoming;
    held_zero <= incoming_zero;
    held_ones <= incoming_ones;
  end

  // stage A
  reg         stage_valid;
  reg [1:0]   stage_index;
  reg         stage_first;
  reg         stage_last;
  reg [5:0]   stage_slot;
  reg [255:0] stage_word;
  reg [127:0] stage_exponent;
  reg [15:0]  stage_special;
  reg         keep_error;
  reg         short_packet;

  always @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      keep_error <= 1'b0;
      short_packet <= 1'b0;
    end else begin
      stage_valid <= emit;
      keep_error <= beat_take & keep_bad;
      short_packet <= packet_end & ~empty_packet & (beat_partial | (word_after_payload != 2'd0));
    end
  end

  wire stage_clock;

  are_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (emit),
    .test_enable(scan_en),
    .gated_clock(stage_clock)
  );

  always @(posedge stage_clock) begin
    stage_word <= next_word;
    stage_exponent <= next_exponent;
    stage_special <= next_special;
    stage_index <= word;
    stage_first <= word == 2'd0;
    stage_last <= block_end;
    stage_slot <= (first & ~tail) ? beat_user : slot;
  end

  assign take = beat_take;
  assign word_valid = stage_valid;
  assign word_data = stage_word;
  assign word_exponent = stage_exponent;
  assign word_special = stage_special;
  assign word_index = stage_index;
  assign word_first = stage_first;
  assign word_last = stage_last;
  assign word_slot = stage_slot;
  assign event_keep_error = keep_error;
  assign event_short_packet = short_packet;
  assign idle = ~(in_packet | tail | stage_valid) & (outstanding == 2'd0);

endmodule

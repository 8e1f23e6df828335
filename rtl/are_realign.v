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

  // OR of each bit with the bits below it, built as a prefix tree
  function [15:0] ones_below;
    input [15:0] value;
    integer span;
    integer b;
    begin
      ones_below = value;
      for (span = 1; span < 16; span = span * 2)
        for (b = 15; b >= span; b = b - 1)
          ones_below[b] = ones_below[b] | ones_below[b-span];
    end
  endfunction

  reg         in_packet;
  reg         tail;
  reg         tail_flush;
  reg [3:0]   offset;
  reg         offset_zero;
  reg [15:0]  from_offset;
  reg [1:0]   word;
  reg [5:0]   slot;
  reg         space;
  reg [1:0]   outstanding;
  reg [255:0] held;
  reg [15:0]  held_keep;
  reg [15:0]  held_zero;
  reg [15:0]  held_ones;

  wire [1:0] final_word = cfg_format ? 2'd3 : 2'd1;
  wire       block_end = word == final_word;
  wire [1:0] word_step = block_end ? 2'd0 : word + 2'd1;

  // a word at index 0 opens a row buffer entry, so it waits for space
  wire go = space | (word != 2'd0);

  // first beat
  // the start offset is the position of the lowest halfword that is not null, 0 when
  // the beat is null throughout
  wire        first = ~in_packet;
  wire        all_null = &beat_null;
  wire [15:0] prefix = ones_below(~beat_null);
  wire [15:0] lowest = prefix & ~{prefix[14:0], 1'b0};
  wire [3:0]  start_offset;

  assign start_offset[0] = |(lowest & 16'haaaa);
  assign start_offset[1] = |(lowest & 16'hcccc);
  assign start_offset[2] = |(lowest & 16'hf0f0);
  assign start_offset[3] = |(lowest & 16'hff00);

  wire start_zero = ~beat_null[0] | all_null;
  // a packet whose only beat is null throughout; a null last beat of a longer packet
  // ends its payload like any trailing null run
  wire empty_packet = first & all_null & beat_last;

  // payload at or beyond the offset on a last beat needs one more word from the held beat
  // from_offset marks the halfwords at or above the offset and is only read at a nonzero
  // offset, so both tests are a masked OR of the null flags rather than a mux of beat_trail
  wire trail_at_offset = ~beat_last | (|(~beat_null & from_offset));
  wire trail_below_offset = ~beat_last | (|(~beat_null & {1'b1, from_offset[15:1]}));

  // step
  wire beat_take = beat_valid & ~tail & go;
  wire tail_emit = tail & go;

  reg beat_emit;
  reg beat_flush;
  reg beat_partial;

  always @(*) begin
    if (first) begin
      beat_emit = ~empty_packet & start_zero;
      beat_flush = ~empty_packet & ~start_zero;
      beat_partial = ~beat_trail[15] | ~start_zero;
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
  // with the data, which keeps them off the exponent maximum in the next stage. The
  // keep flags are rotated beside the data and applied after the rotation, to keep the
  // tkeep decode off the wide data path.
  wire [15:0] keep = beat_trail & {16{~tail}};
  wire [15:0] incoming_zero;
  wire [15:0] incoming_ones;

  genvar h;
  generate
    for (h = 0; h < 16; h = h + 1) begin : g_flags
      assign incoming_zero[h] = beat_data[16*h+14:16*h+7] == 8'h00;
      assign incoming_ones[h] = beat_data[16*h+14:16*h+7] == 8'hff;
    end
  endgenerate

  wire [511:0] joined = {beat_data, held};
  wire [255:0] rotated = joined[{1'b0, offset, 4'b0} +: 256];
  wire [255:0] aligned = offset_zero ? beat_data : rotated;
  wire         fill = tail & ~tail_flush;

  wire [31:0] joined_keep = {keep, held_keep};
  wire [31:0] joined_zero = {incoming_zero, held_zero};
  wire [31:0] joined_ones = {incoming_ones, held_ones};
  wire [15:0] rotated_keep = joined_keep[{1'b0, offset} +: 16];
  wire [15:0] rotated_zero = joined_zero[{1'b0, offset} +: 16];
  wire [15:0] rotated_ones = joined_ones[{1'b0, offset} +: 16];
  wire [15:0] aligned_keep = offset_zero ? keep : rotated_keep;
  wire [15:0] aligned_zero = offset_zero ? incoming_zero : rotated_zero;
  wire [15:0] aligned_ones = offset_zero ? incoming_ones : rotated_ones;
  wire [15:0] next_keep = aligned_keep & {16{~fill}};
  wire [15:0] next_zero = ~next_keep | aligned_zero;
  wire [15:0] next_ones = next_keep & aligned_ones;
  wire [255:0] next_word;

  generate
    for (h = 0; h < 16; h = h + 1) begin : g_mask
      assign next_word[16*h+15:16*h] = aligned[16*h+15:16*h] & {16{next_keep[h]}};
    end
  endgenerate

  // element exponents
  // position h takes halfword h in bf16 and the upper halfword of element h mod 8 in
  // fp32, and the exponent is zero for a flushed, NaN or Inf element
  wire [127:0] next_exponent;
  wire [15:0]  next_special;

  generate
    for (h = 0; h < 16; h = h + 1) begin : g_position
      localparam UPPER = 2 * (h % 8) + 1;

      wire [7:0] field = cfg_format ? next_word[16*UPPER+14:16*UPPER+7] : next_word[16*h+14:16*h+7];
      wire       zero = cfg_format ? next_zero[UPPER] : next_zero[h];
      wire       ones = cfg_format ? next_ones[UPPER] : next_ones[h];

      assign next_exponent[8*h+7:8*h] = field & {8{~zero & ~ones}};
      assign next_special[h] = ones;
    end
  endgenerate

  // tkeep checks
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
            offset_zero <= start_zero;
          end
        end else begin
          in_packet <= 1'b1;
          if (first) begin
            offset <= start_offset;
            offset_zero <= start_zero;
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

  wire offset_clock;

  are_clock_gate u_offset_gate (
    .clk        (clk),
    .enable     (beat_take & first),
    .test_enable(scan_en),
    .gated_clock(offset_clock)
  );

  always @(posedge offset_clock) begin
    from_offset <= prefix;
  end

  always @(posedge held_clock) begin
    held <= beat_data;
    held_keep <= keep;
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

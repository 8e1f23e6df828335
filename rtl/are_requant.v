module are_requant (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         issue_valid,
  input  wire         issue_row,
  input  wire         issue_complete,
  input  wire         issue_error,
  input  wire [5:0]   issue_slot,
  input  wire [7:0]   issue_exponent,
  input  wire [511:0] sums,
  input  wire         sum_valid,
  input  wire         sum_row,
  input  wire         cfg_load,
  input  wire [255:0] cfg_seeds,
  output wire         result_valid,
  output wire [255:0] result_data,
  output wire [15:0]  result_user,
  output wire         idle
);

  genvar i;

  // bit 0 never moves the count, since a value of 0 or 1 counts 31 zeros
  function [4:0] leading_zeros;
    input [31:1] value;
    reg   [15:1] half;
    reg   [7:1]  quarter;
    reg   [3:1]  eighth;
    begin
      leading_zeros[4] = ~|value[31:16];
      half = leading_zeros[4] ? value[15:1] : value[31:17];
      leading_zeros[3] = ~|half[15:8];
      quarter = leading_zeros[3] ? half[7:1] : half[15:9];
      leading_zeros[2] = ~|quarter[7:4];
      eighth = leading_zeros[2] ? quarter[3:1] : quarter[7:5];
      leading_zeros[1] = ~|eighth[3:2];
      leading_zeros[0] = leading_zeros[1] ? ~eighth[1] : ~eighth[3];
    end
  endfunction

  // OR of the bits below each bit, built as a prefix tree so that the negation stays shallow
  function [31:0] ones_below;
    input [30:0] value;
    integer level;
    integer b;
    begin
      ones_below = {value, 1'b0};
      for (level = 1; level < 32; level = level * 2)
        for (b = 31; b >= level; b = b - 1)
          ones_below[b] = ones_below[b] | ones_below[b-level];
    end
  endfunction

  // position of the most significant one, 0 for a value of 0 or 1, taken from a prefix
  // OR so that the block scale does not wait on a chain of halving steps
  function [4:0] top_one;
    input [31:0] value;
    reg   [31:0] above;
    reg   [31:0] first;
    integer span;
    integer b;
    begin
      above = value;
      for (span = 1; span < 32; span = span * 2)
        for (b = 0; b < 32 - span; b = b + 1)
          above[b] = above[b] | above[b+span];
      first = above & ~{1'b0, above[31:1]};
      top_one[0] = |(first & 32'haaaaaaaa);
      top_one[1] = |(first & 32'hcccccccc);
      top_one[2] = |(first & 32'hf0f0f0f0);
      top_one[3] = |(first & 32'hff00ff00);
      top_one[4] = |(first & 32'hffff0000);
    end
  endfunction

  // block tracking through the lanes
  reg       add_complete;
  reg       write_complete;
  reg       block_error;
  reg [5:0] block_slot;
  reg [7:0] block_exponent;

  wire block_clock;

  are_clock_gate u_block_gate (
    .clk        (clk),
    .enable     (issue_valid & issue_complete & issue_row),
    .test_enable(scan_en),
    .gated_clock(block_clock)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      add_complete <= 1'b0;
      write_complete <= 1'b0;
    end else begin
      add_complete <= issue_valid & issue_complete;
      write_complete <= add_complete;
    end
  end

  // taken at the align stage of row 1 and read two cycles later at its write stage,
  // which is no later than the edge at which the next completing block replaces it
  always @(posedge block_clock) begin
    block_error <= issue_error;
    block_slot <= issue_slot;
    block_exponent <= issue_exponent;
  end

  // stage 1: magnitudes of one row, row 0 in its write stage and row 1 a cycle later
  // the sums come straight from the lanes' registers, so the absolute value is taken
  // here, where only the transport from the lanes precedes it
  wire [511:0] sum_magnitude;
  wire [15:0]  sum_sign;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_magnitude
      wire [31:0] value = sums[32*i+31:32*i];
      assign sum_magnitude[32*i+31:32*i] = value ^ ({32{value[31]}} & ones_below(value[30:0]));
      assign sum_sign[i] = value[31];
    end
  endgenerate

  wire capture = sum_valid & write_complete;
  wire capture_clock;

  are_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clock(capture_clock)
  );

  reg [511:0] row_magnitude;
  reg [15:0]  row_sign;
  reg         row_valid;
  reg         row_second;
  reg         capture_error;
  reg [5:0]   capture_slot;
  reg [7:0]   capture_exponent;

  always @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
      row_second <= 1'b0;
    end else begin
      row_valid <= capture;
      row_second <= capture & sum_row;
    end
  end

  always @(posedge capture_clock) begin
    row_magnitude <= sum_magnitude;
    row_sign <= sum_sign;
    capture_error <= block_error;
    capture_slot <= block_slot;
    capture_exponent <= block_exponent;
  end

  // stage 2: OR of the row, leading zeros and 12-bit window of each element
  wire [31:0] row_any;
  wire [4:0]  row_zeros [0:15];
  wire [11:0] row_window [0:15];

  genvar b;
  generate
    for (b = 0; b < 32; b = b + 1) begin : g_any
      wire [15:0] column;
      for (i = 0; i < 16; i = i + 1) begin : g_element
        assign column[i] = row_magnitude[32*i+b];
      end
      assign row_any[b] = |column;
    end
  endgenerate

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_window
      wire [31:0] value = row_magnitude[32*i+31:32*i];
      wire [4:0]  zeros = leading_zeros(value[31:1]);
      wire [26:0] shift16 = zeros[4] ? {value[15:0], 11'd0} : value[31:5];
      wire [18:0] shift8 = zeros[3] ? shift16[18:0] : shift16[26:8];
      wire [14:0] shift4 = zeros[2] ? shift8[14:0] : shift8[18:4];
      wire [12:0] shift2 = zeros[1] ? shift4[12:0] : shift4[14:2];
      assign row_zeros[i] = zeros;
      assign row_window[i] = zeros[0] ? shift2[11:0] : shift2[12:1];
    end
  endgenerate

  wire measure_clock;
  wire first_any_clock;
  wire peak_clock;

  are_clock_gate u_measure_gate (
    .clk        (clk),
    .enable     (row_valid),
    .test_enable(scan_en),
    .gated_clock(measure_clock)
  );

  are_clock_gate u_first_any_gate (
    .clk        (clk),
    .enable     (row_valid & ~row_second),
    .test_enable(scan_en),
    .gated_clock(first_any_clock)
  );

  are_clock_gate u_peak_gate (
    .clk        (clk),
    .enable     (row_second),
    .test_enable(scan_en),
    .gated_clock(peak_clock)
  );

  reg         measure_valid;
  reg         measure_second;
  reg [191:0] measure_window;
  reg [79:0]  measure_zeros;
  reg [15:0]  measure_sign;
  reg [31:0]  first_any;
  reg [31:0]  second_any;
  reg [30:0]  measure_low_mask;
  reg         measure_low_clamp;
  reg         measure_top_exponent;
  reg         measure_next_exponent;
  reg         measure_error;
  reg [5:0]   measure_slot;
  reg [7:0]   measure_exponent;

  always @(posedge clk) begin
    if (!reset_n) begin
      measure_valid <= 1'b0;
      measure_second <= 1'b0;
    end else begin
      measure_valid <= row_valid;
      measure_second <= row_second;
    end
  end

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_measure
      always @(posedge measure_clock) begin
        measure_window[12*i+11:12*i] <= row_window[i];
        measure_zeros[5*i+4:5*i] <= row_zeros[i];
      end
    end
  endgenerate

  always @(posedge measure_clock) begin
    measure_sign <= row_sign;
  end

  // row 0's OR is read in row 1's stage 3, the earliest edge at which the next block replaces it
  always @(posedge first_any_clock) begin
    first_any <= row_any;
  end

  always @(posedge peak_clock) begin
    second_any <= row_any;
    measure_low_mask <= 31'h7fffffff << (5'd30 - capture_exponent[4:0]);
    measure_low_clamp <= capture_exponent < 8'd30;
    measure_top_exponent <= capture_exponent == 8'd255;
    measure_next_exponent <= capture_exponent == 8'd254;
    measure_error <= capture_error;
    measure_slot <= capture_slot;
    measure_exponent <= capture_exponent;
  end

  // stage 3: scale and subnormal shifts, with row 0's windows held a cycle for row 1
  wire first_window_clock;

  are_clock_gate u_first_window_gate (
    .clk        (clk),
    .enable     (measure_valid & ~measure_second),
    .test_enable(scan_en),
    .gated_clock(first_window_clock)
  );

  reg [191:0] first_window;
  reg [79:0]  first_zeros;
  reg [15:0]  first_sign;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_first
      always @(posedge first_window_clock) begin
        first_window[12*i+11:12*i] <= measure_window[12*i+11:12*i];
        first_zeros[5*i+4:5*i] <= measure_zeros[5*i+4:5*i];
      end
    end
  endgenerate

  always @(posedge first_window_clock) begin
    first_sign <= measure_sign;
  end

  // block scale
  wire [31:0] block_any = first_any | second_any;
  wire [4:0]  peak = top_one(block_any);
  wire        block_zero = ~|block_any;

  // the clamps are decided from the OR itself against limits set by E alone, to keep
  // both p and the sum p + E - 30 off the element path
  wire [7:0] scale_raw = {3'd0, peak} + measure_exponent - 8'd30;
  // bit 31 of the mask is set for every exponent, so it is not stored
  wire       scale_low = measure_low_clamp & ~|(block_any & {1'b1, measure_low_mask});
  wire       scale_high = (measure_top_exponent & (|block_any[31:30])) | (measure_next_exponent & block_any[31]);
  wire [7:0] scale = scale_low ? 8'd0 : (scale_high ? 8'd254 : scale_raw);

  // each element keeps s = 1 - (j + t + 7), the negated E4M3 exponent field plus one,
  // which is also its subnormal shift when positive
  wire [5:0] subnormal_offset = scale_low ? 6'd49 - measure_exponent[5:0] :
                                (scale_high ? 6'd47 - measure_exponent[5:0] : {1'b0, peak} + 6'd19);

  wire [11:0] window [0:31];
  wire [4:0]  zeros [0:31];
  wire [31:0] sign = {measure_sign, first_sign};
  wire [5:0]  subnormal_shift [0:31];

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_field
      if (i < 16) begin : g_first_row
        assign window[i] = first_window[12*i+11:12*i];
        assign zeros[i] = first_zeros[5*i+4:5*i];
      end else begin : g_second_row
        assign window[i] = measure_window[12*(i-16)+11:12*(i-16)];
        assign zeros[i] = measure_zeros[5*(i-16)+4:5*(i-16)];
      end
      assign subnormal_shift[i] = {1'b0, zeros[i]} + subnormal_offset;
    end
  endgenerate

  wire round_clock;

  are_clock_gate u_round_gate (
    .clk        (clk),
    .enable     (measure_second),
    .test_enable(scan_en),
    .gated_clock(round_clock)
  );

  reg         round_valid;
  reg [383:0] round_window;
  reg [191:0] round_shift;
  reg [31:0]  round_sign;
  reg [7:0]   round_scale;
  reg         round_zero;
  reg         round_error;
  reg [5:0]   round_slot;

  always @(posedge clk) begin
    if (!reset_n)
      round_valid <= 1'b0;
    else
      round_valid <= measure_second;
  end

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_round_stage
      always @(posedge round_clock) begin
        round_window[12*i+11:12*i] <= window[i];
        round_shift[6*i+5:6*i] <= subnormal_shift[i];
      end
    end
  endgenerate

  always @(posedge round_clock) begin
    round_sign <= sign;
    round_scale <= measure_error ? 8'hFF : (block_zero ? 8'd0 : scale);
    round_zero <= block_zero;
    round_error <= measure_error;
    round_slot <= measure_slot;
  end

  // stage 4: stochastic rounding and encoding
  wire [7:0] draw [0:31];

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_lfsr
      are_lfsr u_lfsr (
        .clk        (clk),
        .scan_en    (scan_en),
        .load       (cfg_load),
        .step       (round_valid),
        .seed       (cfg_seeds[16*i+15:16*i]),
        .draw_first (draw[i]),
        .draw_second(draw[i+16])
      );
    end
  endgenerate

  wire [255:0] encoded;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_encode
      wire [11:0] window_bits = round_window[12*i+11:12*i];
      wire [5:0]  shift = round_shift[6*i+5:6*i];
      wire [4:0]  field = 5'd1 - shift[4:0];
      wire [11:0] fraction = shift[5] ? window_bits : (shift[4] ? 12'd0 : window_bits >> shift[3:0]);
      wire [7:0]  code = {field & {5{fraction[11]}}, fraction[10:8]};
      wire        carry = draw[i] > ~fraction[7:0];

      // both outcomes of the rounding are encoded while the carry is compared. The code
      // stays below 144 (a binade of at most 10 under the high clamp), so a raised code
      // neither wraps nor reads as zero.
      wire [7:0]  code_up = code + 8'd1;
      wire [6:0]  kept = (code > 8'd126) ? 7'd126 : code[6:0];
      wire [6:0]  raised = (code_up > 8'd126) ? 7'd126 : code_up[6:0];
      wire [7:0]  kept_code = (kept == 7'd0) ? 8'd0 : {round_sign[i], kept};
      wire [7:0]  raised_code = {round_sign[i], raised};
      assign encoded[8*i+7:8*i] = carry ? raised_code : kept_code;
    end
  endgenerate

  wire result_clock;

  are_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (round_valid),
    .test_enable(scan_en),
    .gated_clock(result_clock)
  );

  reg         output_valid;
  reg [255:0] output_data;
  reg [15:0]  output_user;

  always @(posedge clk) begin
    if (!reset_n)
      output_valid <= 1'b0;
    else
      output_valid <= round_valid;
  end

  always @(posedge result_clock) begin
    output_data <= encoded;
    output_user <= {round_zero, round_error, round_slot, round_scale};
  end

  assign result_valid = output_valid;
  assign result_data = output_data;
  assign result_user = output_user;
  assign idle = ~(add_complete | write_complete | row_valid | measure_valid | round_valid | output_valid);

endmodule

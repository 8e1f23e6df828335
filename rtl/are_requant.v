module are_requant (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         issue_valid,
  input  wire [1:0]   issue_row,
  input  wire         issue_complete,
  input  wire         issue_error,
  input  wire [5:0]   issue_slot,
  input  wire [7:0]   issue_exponent,
  // bit 30 of a completed sum repeats its sign
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] sums,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         cfg_load,
  input  wire [127:0] cfg_seeds,
  output wire         result_valid,
  output wire [255:0] result_data,
  output wire [15:0]  result_user,
  output wire         idle
);

  genvar i, r;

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
  function [29:0] ones_below;
    input [28:0] value;
    integer level;
    integer b;
    begin
      ones_below = {value, 1'b0};
      for (level = 1; level < 30; level = level * 2)
        for (b = 29; b >= level; b = b - 1)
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
  reg [1:0] add_row;
  reg       block_error;
  reg [5:0] block_slot;
  reg [7:0] block_exponent;

  wire block_clock;

  are_clock_gate u_block_gate (
    .clk        (clk),
    .enable     (issue_valid & issue_complete & (issue_row == 2'd3)),
    .test_enable(scan_en),
    .gated_clock(block_clock)
  );

  always @(posedge clk) begin
    if (!reset_n)
      add_complete <= 1'b0;
    else
      add_complete <= issue_valid & issue_complete;
    add_row <= issue_row;
  end

  // taken at the align stage of row 3 and read three cycles later, when row 3 enters
  // stage 2, which is no later than the edge at which the next completing block replaces it
  always @(posedge block_clock) begin
    block_error <= issue_error;
    block_slot <= issue_slot;
    block_exponent <= issue_exponent;
  end

  // input register
  // a completed sum stays below 2^30 in magnitude, so bit 30 is not kept
  wire input_clock;

  are_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (add_complete),
    .test_enable(scan_en),
    .gated_clock(input_clock)
  );

  reg         input_valid;
  reg [1:0]   input_row;
  reg [7:0]   input_sign;
  reg [239:0] input_value;

  always @(posedge clk) begin
    if (!reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= add_complete;
  end

  always @(posedge input_clock) begin
    input_row <= add_row;
  end

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_input
      always @(posedge input_clock) begin
        input_sign[i] <= sums[32*i+31];
        input_value[30*i+29:30*i] <= sums[32*i+29:32*i];
      end
    end
  endgenerate

  // stage 1: magnitudes of one row
  wire [239:0] sum_magnitude;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_magnitude
      wire [29:0] value = input_value[30*i+29:30*i];
      assign sum_magnitude[30*i+29:30*i] = value ^ ({30{input_sign[i]}} & ones_below(value[28:0]));
    end
  endgenerate

  wire capture_clock;

  are_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (input_valid),
    .test_enable(scan_en),
    .gated_clock(capture_clock)
  );

  reg [239:0] row_magnitude;
  reg [7:0]   row_sign;
  reg [1:0]   row_index;
  reg         row_valid;

  always @(posedge clk) begin
    if (!reset_n)
      row_valid <= 1'b0;
    else
      row_valid <= input_valid;
  end

  always @(posedge capture_clock) begin
    row_magnitude <= sum_magnitude;
    row_sign <= input_sign;
    row_index <= input_row;
  end

  // stage 2: OR of the row into the block's running OR, leading zeros and 12-bit
  // window of each element
  wire [29:0] row_any;
  wire [4:0]  row_zeros [0:7];
  wire [11:0] row_window [0:7];

  genvar b;
  generate
    for (b = 0; b < 30; b = b + 1) begin : g_any
      wire [7:0] column;
      for (i = 0; i < 8; i = i + 1) begin : g_element
        assign column[i] = row_magnitude[30*i+b];
      end
      assign row_any[b] = |column;
    end
  endgenerate

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_window
      wire [31:0] value = {2'b00, row_magnitude[30*i+29:30*i]};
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
  wire peak_clock;

  are_clock_gate u_measure_gate (
    .clk        (clk),
    .enable     (row_valid),
    .test_enable(scan_en),
    .gated_clock(measure_clock)
  );

  are_clock_gate u_peak_gate (
    .clk        (clk),
    .enable     (row_valid & (row_index == 2'd3)),
    .test_enable(scan_en),
    .gated_clock(peak_clock)
  );

  reg        measure_valid;
  reg        measure_last;
  reg [1:0]  measure_row;
  reg [95:0] measure_window;
  reg [39:0] measure_zeros;
  reg [7:0]  measure_sign;
  reg [29:0] block_any;
  reg [29:0] measure_low_mask;
  reg        measure_low_clamp;
  reg        measure_error;
  reg [5:0]  measure_slot;
  reg [7:0]  measure_exponent;

  always @(posedge clk) begin
    if (!reset_n) begin
      measure_valid <= 1'b0;
      measure_last <= 1'b0;
    end else begin
      measure_valid <= row_valid;
      measure_last <= row_valid & (row_index == 2'd3);
    end
  end

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_measure
      always @(posedge measure_clock) begin
        measure_window[12*i+11:12*i] <= row_window[i];
        measure_zeros[5*i+4:5*i] <= row_zeros[i];
      end
    end
  endgenerate

  always @(posedge measure_clock) begin
    measure_sign <= row_sign;
    measure_row <= row_index;
    block_any <= row_any | (block_any & {30{row_index != 2'd0}});
  end

  always @(posedge peak_clock) begin
    measure_low_mask <= 30'h3fffffff << (5'd30 - block_exponent[4:0]);
    measure_low_clamp <= block_exponent < 8'd30;
    measure_error <= block_error;
    measure_slot <= block_slot;
    measure_exponent <= block_exponent;
  end

  // rows 0 to 2 wait here for the block's scale
  wire [95:0] held_window [0:2];
  wire [39:0] held_zeros [0:2];
  wire [7:0]  held_sign [0:2];

  generate
    for (r = 0; r < 3; r = r + 1) begin : g_held
      reg [95:0] window;
      reg [39:0] zeros;
      reg [7:0]  sign;
      wire       held_clock;

      are_clock_gate u_gate (
        .clk        (clk),
        .enable     (measure_valid & (measure_row == r)),
        .test_enable(scan_en),
        .gated_clock(held_clock)
      );

      always @(posedge held_clock) begin
        window <= measure_window;
        zeros <= measure_zeros;
        sign <= measure_sign;
      end

      assign held_window[r] = window;
      assign held_zeros[r] = zeros;
      assign held_sign[r] = sign;
    end
  endgenerate

  // stage 3: scale and subnormal shifts, once row 3 is measured
  wire [4:0] peak = top_one({2'b00, block_any});
  wire       block_zero = ~|block_any;

  // The clamp is decided from the OR itself against a limit set by E alone, to keep
  // both p and the sum p + E - 30 off the element path. A sum below 2^30 puts p + E - 30
  // at 253 or less, so only the lower clamp can bind.
  wire [7:0] scale_raw = {3'd0, peak} + measure_exponent - 8'd30;
  wire       scale_low = measure_low_clamp & ~|(block_any & measure_low_mask);
  wire [7:0] scale = scale_low ? 8'd0 : scale_raw;

  // each element keeps s = 1 - (j + t + 7), the negated E4M3 exponent field plus one,
  // which is also its subnormal shift when positive
  wire [5:0] subnormal_offset = scale_low ? 6'd49 - measure_exponent[5:0] : {1'b0, peak} + 6'd19;

  wire [11:0] window [0:31];
  wire [4:0]  zeros [0:31];
  wire [31:0] sign = {measure_sign, held_sign[2], held_sign[1], held_sign[0]};
  wire [5:0]  subnormal_shift [0:31];

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_field
      localparam ROW = i / 8;
      localparam LANE = i % 8;

      if (ROW < 3) begin : g_held_row
        assign window[i] = held_window[ROW][12*LANE+11:12*LANE];
        assign zeros[i] = held_zeros[ROW][5*LANE+4:5*LANE];
      end else begin : g_last_row
        assign window[i] = measure_window[12*LANE+11:12*LANE];
        assign zeros[i] = measure_zeros[5*LANE+4:5*LANE];
      end
      assign subnormal_shift[i] = {1'b0, zeros[i]} + subnormal_offset;
    end
  endgenerate

  wire round_clock;

  are_clock_gate u_round_gate (
    .clk        (clk),
    .enable     (measure_last),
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
      round_valid <= measure_last;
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
    round_zero <= block_zero & ~measure_error;
    round_error <= measure_error;
    round_slot <= measure_slot;
  end

  // stage 4: stochastic rounding and encoding
  // lane i rounds elements i, i+8, i+16 and i+24 with four consecutive draws
  wire [7:0] draw [0:31];

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_lfsr
      wire [31:0] draws;

      are_lfsr u_lfsr (
        .clk    (clk),
        .scan_en(scan_en),
        .load   (cfg_load),
        .step   (round_valid),
        .seed   (cfg_seeds[16*i+15:16*i]),
        .draws  (draws)
      );

      for (r = 0; r < 4; r = r + 1) begin : g_draw
        assign draw[8*r+i] = draws[8*r+7:8*r];
      end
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
      // is at most 127, since the largest element lies in binade 8, so a raised code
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
  assign idle = ~(add_complete | input_valid | row_valid | measure_valid | round_valid | output_valid);

endmodule

module are_unpack (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         cfg_format,
  input  wire         word_valid,
  input  wire [255:0] word_data,
  input  wire [127:0] word_exponent,
  input  wire [15:0]  word_special,
  input  wire [1:0]   word_index,
  input  wire         word_first,
  input  wire         word_last,
  input  wire [5:0]   word_slot,
  output wire         row_valid,
  output wire [3:0]   row_write,
  output wire         row_last,
  output wire [5:0]   row_slot,
  output wire [15:0]  row_sign,
  output wire [127:0] row_exp,
  output wire [255:0] row_sig,
  output wire [15:0]  row_max,
  output wire         block_error,
  output wire         event_nan_inf
);

  // elements
  // positions 0 to 7 form the even row and 8 to 15 the odd row. An fp32 word holds one
  // row, which both halves unpack, so the row buffer takes either half without a shift.
  wire [7:0] position_exp [0:15];

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_element
      localparam UPPER = 2 * (i % 8) + 1;
      localparam LOWER = 2 * (i % 8);

      wire       sign = cfg_format ? word_data[16*UPPER+15] : word_data[16*i+15];
      wire [6:0] upper = cfg_format ? word_data[16*UPPER+6:16*UPPER] : word_data[16*i+6:16*i];
      wire [7:0] lower = cfg_format ? word_data[16*LOWER+15:16*LOWER+8] : 8'd0;
      wire       normal = |word_exponent[8*i+7:8*i];

      assign position_exp[i] = word_exponent[8*i+7:8*i];
      assign row_sign[i] = sign & normal;
      assign row_sig[16*i+15:16*i] = {normal, upper & {7{normal}}, lower & {8{normal}}};
    end
  endgenerate

  assign row_exp = word_exponent;

  // row exponent maxima
  // every pair of elements in a row is compared once and a tie goes to the lower one, so
  // exactly one element wins and the maximum is one level of comparators ahead of an
  // AND-OR select
  genvar h, a, b;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_row
      wire [63:0] order;
      wire [63:0] picked;

      for (a = 0; a < 8; a = a + 1) begin : g_candidate
        for (b = a; b < 8; b = b + 1) begin : g_rival
          if (a == b) begin : g_self
            assign order[8*a+b] = 1'b1;
          end else begin : g_other
            assign order[8*a+b] = position_exp[8*h+a] >= position_exp[8*h+b];
            assign order[8*b+a] = ~order[8*a+b];
          end
        end
        assign picked[8*a+7:8*a] = {8{&order[8*a+7:8*a]}} & position_exp[8*h+a];
      end

      for (b = 0; b < 8; b = b + 1) begin : g_bit
        wire [7:0] column;
        for (a = 0; a < 8; a = a + 1) begin : g_element
          assign column[a] = picked[8*a+b];
        end
        assign row_max[8*h+b] = |column;
      end
    end
  endgenerate

  // block error and status
  reg running_error;
  reg nan_inf;

  wire word_error = (|word_special) | (~word_first & running_error);

  wire error_clock;

  are_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (word_valid),
    .test_enable(scan_en),
    .gated_clock(error_clock)
  );

  always @(posedge error_clock) begin
    running_error <= word_error;
  end

  always @(posedge clk) begin
    if (!reset_n)
      nan_inf <= 1'b0;
    else
      nan_inf <= word_valid & (|word_special);
  end

  // rows written: two a bf16 word, one an fp32 word
  wire [3:0] bf16_write = word_index[0] ? 4'b1100 : 4'b0011;
  wire [3:0] fp32_write = 4'b0001 << word_index;

  assign row_valid = word_valid;
  assign row_write = cfg_format ? fp32_write : bf16_write;
  assign row_last = word_last;
  assign row_slot = word_slot;
  assign block_error = word_error;
  assign event_nan_inf = nan_inf;

endmodule

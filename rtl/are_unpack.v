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
  output wire         row_index,
  output wire [1:0]   row_half,
  output wire         row_last,
  output wire [5:0]   row_slot,
  output wire [15:0]  row_sign,
  output wire [127:0] row_exp,
  output wire [255:0] row_sig,
  output wire [7:0]   exponent_earlier,
  output wire [7:0]   exponent_latest,
  output wire         block_error,
  output wire         event_nan_inf
);

  // elements
  // in fp32 a word holds eight elements, which lanes 0 to 7 and 8 to 15 both unpack,
  // so the half written into the row buffer picks them up without a shift
  wire [7:0] lane_exp [0:15];

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_element
      localparam UPPER = 2 * (i % 8) + 1;
      localparam LOWER = 2 * (i % 8);

      wire       sign = cfg_format ? word_data[16*UPPER+15] : word_data[16*i+15];
      wire [6:0] upper = cfg_format ? word_data[16*UPPER+6:16*UPPER] : word_data[16*i+6:16*i];
      wire [7:0] lower = cfg_format ? word_data[16*LOWER+15:16*LOWER+8] : 8'd0;
      wire       normal = |word_exponent[8*i+7:8*i];

      assign lane_exp[i] = word_exponent[8*i+7:8*i];
      assign row_sign[i] = sign & normal;
      assign row_sig[16*i+15:16*i] = {normal, upper & {7{normal}}, lower & {8{normal}}};
    end
  endgenerate

  assign row_exp = word_exponent;

  // word exponent maximum
  // every pair of lanes is compared once and a tie goes to the lower lane, so exactly
  // one lane wins and the maximum is one level of comparators ahead of an AND-OR select
  wire [255:0] order;
  wire [127:0] picked;
  wire [7:0]   word_max;

  genvar a, b;
  generate
    for (a = 0; a < 16; a = a + 1) begin : g_candidate
      for (b = a; b < 16; b = b + 1) begin : g_rival
        if (a == b) begin : g_self
          assign order[16*a+b] = 1'b1;
        end else begin : g_other
          assign order[16*a+b] = lane_exp[a] >= lane_exp[b];
          assign order[16*b+a] = ~order[16*a+b];
        end
      end
      assign picked[8*a+7:8*a] = {8{&order[16*a+15:16*a]}} & lane_exp[a];
    end

    for (b = 0; b < 8; b = b + 1) begin : g_bit
      wire [15:0] column;
      for (a = 0; a < 16; a = a + 1) begin : g_lane
        assign column[a] = picked[8*a+b];
      end
      assign word_max[b] = |column;
    end
  endgenerate

  // block exponent
  // the newest word's maximum goes to the row buffer alone, and the scan takes the
  // larger of it and the maximum of the block's earlier words, which is folded here
  // one word late from registers
  reg  [7:0] folded_max;
  reg  [7:0] previous_max;
  reg        running_error;
  reg        nan_inf;

  wire [7:0] earlier = (previous_max > folded_max) ? previous_max : folded_max;
  wire [7:0] earlier_max = word_first ? 8'd0 : earlier;
  wire       word_error = (|word_special) | (~word_first & running_error);

  wire fold_clock;

  are_clock_gate u_fold_gate (
    .clk        (clk),
    .enable     (word_valid),
    .test_enable(scan_en),
    .gated_clock(fold_clock)
  );

  always @(posedge fold_clock) begin
    folded_max <= earlier_max;
    previous_max <= word_max;
    running_error <= word_error;
  end

  always @(posedge clk) begin
    if (!reset_n)
      nan_inf <= 1'b0;
    else
      nan_inf <= word_valid & (|word_special);
  end

  assign row_valid = word_valid;
  assign row_index = cfg_format ? word_index[1] : word_index[0];
  assign row_half = cfg_format ? {word_index[0], ~word_index[0]} : 2'b11;
  assign row_last = word_last;
  assign row_slot = word_slot;
  assign exponent_earlier = earlier_max;
  assign exponent_latest = word_max;
  assign block_error = word_error;
  assign event_nan_inf = nan_inf;

endmodule

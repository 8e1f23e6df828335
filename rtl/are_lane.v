module are_lane (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        issue_valid,
  input  wire [1:0]  issue_row,
  input  wire [5:0]  issue_slot,
  input  wire [7:0]  issue_exponent,
  input  wire [4:0]  issue_shift,
  input  wire        issue_fresh,
  input  wire        issue_sign,
  input  wire [7:0]  issue_exp,
  input  wire [15:0] issue_sig,
  input  wire [63:0] read_data,
  output wire [31:0] sum,
  output wire        write_enable,
  output wire [6:0]  write_address,
  output wire [63:0] write_data,
  output wire [63:0] write_mask
);

  // align
  // the block exponent is the largest exponent of the block, so the gap is never negative
  wire [7:0]  exponent_gap = issue_exponent - issue_exp;
  wire        beyond_guard = exponent_gap > 8'd22;
  wire [22:0] aligned = {issue_sig, 7'b0} >> exponent_gap[4:0];
  wire [22:0] magnitude = beyond_guard ? 23'd0 : aligned;

  // stored-sum shift
  // even rows sit in the lower half of the word and odd rows in the upper half
  wire [31:0] stored = issue_row[0] ? read_data[63:32] : read_data[31:0];
  wire [31:0] shifted = $signed(stored) >>> issue_shift;
  wire [31:0] base = issue_fresh ? 32'd0 : shifted;

  wire align_clock;

  are_clock_gate u_align_gate (
    .clk        (clk),
    .enable     (issue_valid),
    .test_enable(scan_en),
    .gated_clock(align_clock)
  );

  reg        add_valid;
  reg [22:0] add_magnitude;
  reg        add_sign;
  reg [31:0] add_base;
  reg [1:0]  add_row;
  reg [5:0]  add_slot;

  always @(posedge clk) begin
    if (!reset_n)
      add_valid <= 1'b0;
    else
      add_valid <= issue_valid;
  end

  always @(posedge align_clock) begin
    add_magnitude <= magnitude;
    add_sign <= issue_sign;
    add_base <= base;
    add_row <= issue_row;
    add_slot <= issue_slot;
  end

  // add
  // The contribution is negated as its ones' complement plus a carry into the adder.
  // The sum goes unregistered to the macro, which registers its write inputs, so the adder
  // is a Kogge-Stone prefix tree: five levels over generate and propagate, with the carry
  // in folded into bit 0's generate.
  wire [31:0] addend = {9'd0, add_magnitude} ^ {32{add_sign}};
  wire [31:0] bit_generate = add_base & addend;
  wire [31:0] bit_propagate = add_base ^ addend;
  wire [31:0] prefix_generate [0:5];
  wire [31:0] prefix_propagate [0:5];

  assign prefix_generate[0] = {bit_generate[31:1], bit_generate[0] | (bit_propagate[0] & add_sign)};
  assign prefix_propagate[0] = bit_propagate;

  genvar level, position;
  generate
    for (level = 0; level < 5; level = level + 1) begin : g_prefix
      for (position = 0; position < 32; position = position + 1) begin : g_position
        if (position < (1 << level)) begin : g_pass
          assign prefix_generate[level+1][position] = prefix_generate[level][position];
          assign prefix_propagate[level+1][position] = prefix_propagate[level][position];
        end else begin : g_merge
          assign prefix_generate[level+1][position] = prefix_generate[level][position]
            | (prefix_propagate[level][position] & prefix_generate[level][position-(1<<level)]);
          assign prefix_propagate[level+1][position] = prefix_propagate[level][position]
            & prefix_propagate[level][position-(1<<level)];
        end
      end
    end
  endgenerate

  // the carry into bit i is the group generate of bits 0 to i-1, and the carry in at bit 0
  wire [31:0] total = bit_propagate ^ {prefix_generate[5][30:0], add_sign};

  assign sum = total;
  assign write_enable = add_valid;
  assign write_address = {add_slot, add_row[1]};
  assign write_data = {total, total};
  assign write_mask = {{32{add_row[0]}}, {32{~add_row[0]}}};

endmodule

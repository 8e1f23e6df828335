module are_lane (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        issue_valid,
  input  wire        issue_row,
  input  wire [5:0]  issue_slot,
  input  wire [7:0]  issue_exponent,
  input  wire [4:0]  issue_shift,
  input  wire        issue_fresh,
  input  wire        issue_sign,
  input  wire [7:0]  issue_exp,
  input  wire [15:0] issue_sig,
  input  wire [31:0] read_data,
  output wire [31:0] sum,
  output wire        sum_valid,
  output wire        sum_row,
  output wire [5:0]  sum_slot
);

  // align
  wire [8:0]  exponent_gap = {1'b0, issue_exponent} - {1'b0, issue_exp};
  wire        beyond_guard = exponent_gap[8] | (exponent_gap[7:0] > 8'd22);
  wire [22:0] aligned = {issue_sig, 7'b0} >> exponent_gap[4:0];
  wire [22:0] magnitude = beyond_guard ? 23'd0 : aligned;

  // stored-sum shift
  // done here, where the read data arrive early, to leave only the adder in the add stage
  wire [31:0] shifted = $signed(read_data) >>> issue_shift;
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
  reg        add_row;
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
  // the contribution is negated as its ones' complement plus a carry into the adder
  wire [31:0] addend = {9'd0, add_magnitude} ^ {32{add_sign}};
  wire [31:0] total = add_base + addend + {31'd0, add_sign};

  wire add_clock;

  are_clock_gate u_add_gate (
    .clk        (clk),
    .enable     (add_valid),
    .test_enable(scan_en),
    .gated_clock(add_clock)
  );

  reg        write_valid;
  reg [31:0] write_sum;
  reg        write_row;
  reg [5:0]  write_slot;

  always @(posedge clk) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= add_valid;
  end

  always @(posedge add_clock) begin
    write_sum <= total;
    write_row <= add_row;
    write_slot <= add_slot;
  end

  assign sum = write_sum;
  assign sum_valid = write_valid;
  assign sum_row = write_row;
  assign sum_slot = write_slot;

endmodule

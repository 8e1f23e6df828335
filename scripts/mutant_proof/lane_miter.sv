module lane_miter (
  input wire        clk,
  input wire        reset_n,
  input wire        scan_en,
  input wire        issue_valid,
  input wire [1:0]  issue_row,
  input wire [5:0]  issue_slot,
  input wire [7:0]  issue_exponent,
  input wire [4:0]  issue_shift,
  input wire        issue_fresh,
  input wire        issue_sign,
  input wire [7:0]  issue_exp,
  input wire [15:0] issue_sig,
  input wire [63:0] read_data
);

  wire [31:0] sum [0:1];
  wire        write_enable [0:1];
  wire [6:0]  write_address [0:1];
  wire [63:0] write_data [0:1];
  wire [63:0] write_mask [0:1];

  are_lane original (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_row     (issue_row),
    .issue_slot    (issue_slot),
    .issue_exponent(issue_exponent),
    .issue_shift   (issue_shift),
    .issue_fresh   (issue_fresh),
    .issue_sign    (issue_sign),
    .issue_exp     (issue_exp),
    .issue_sig     (issue_sig),
    .read_data     (read_data),
    .sum           (sum[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  mutant_are_lane mutant (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_row     (issue_row),
    .issue_slot    (issue_slot),
    .issue_exponent(issue_exponent),
    .issue_shift   (issue_shift),
    .issue_fresh   (issue_fresh),
    .issue_sign    (issue_sign),
    .issue_exp     (issue_exp),
    .issue_sig     (issue_sig),
    .read_data     (read_data),
    .sum           (sum[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  reg started = 1'b0;
  reg settled = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  // outputs, every cycle: the adder is combinational and needs no environment
  always @(*) begin
    if (started) begin
      equal_sum: assert (sum[0] == sum[1]);
      equal_write_enable: assert (write_enable[0] == write_enable[1]);
      equal_write_address: assert (write_address[0] == write_address[1]);
      equal_write_data: assert (write_data[0] == write_data[1]);
      equal_write_mask: assert (write_mask[0] == write_mask[1]);
    end
  end

  `include "lane_state.svh"

endmodule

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
endmodule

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
  input  wire [255:0] sums,
  input  wire         cfg_load,
  input  wire [127:0] cfg_seeds,
  output wire         result_valid,
  output wire [255:0] result_data,
  output wire [15:0]  result_user,
  output wire         idle
);
endmodule

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output wire [63:0] rdata_out
);
endmodule

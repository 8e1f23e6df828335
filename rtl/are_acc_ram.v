module are_acc_ram (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask
);

  // enables held off in scan shift so that the chains never disturb the sums
  fakeregfile_128x64 u_regfile (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read_enable & ~scan_en),
    .wen_in   (write_enable & ~scan_en),
    .raddr_in (read_address),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask),
    .rdata_out(read_data)
  );

endmodule

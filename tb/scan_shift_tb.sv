module scan_shift_tb;

  localparam CHAINS = 12;
  localparam DEPTH = 4096;
  localparam OFF_CHAIN = 15;

  reg         clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg  [11:0] scan_in = 12'd0;
  wire [11:0] scan_out;

  // both trees at 10 ns, same phase
  always #5 begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  are_slice dut (
    .s_axis_tdata  (256'd0),
    .s_axis_tkeep  (32'd0),
    .s_axis_tuser  (6'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .ring_in_data  (32'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (),
    .ring_out_valid(),
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // STAGES and stage_qn, one bit for each scan flop of the netlist
  `include "scan_stages.svh"

  reg [16:0] chain_table [0:CHAINS-1];
  reg [19:0] stage_table [0:STAGES-1];
  reg        history [0:CHAINS-1][0:DEPTH-1];

  integer chain;
  integer stage;
  integer cycle;
  integer cycles;
  integer longest;
  integer position;
  integer length;
  integer out_checks;
  integer stage_checks;
  integer errors;
  reg     expected;
  reg [1023:0] chains_file;
  reg [1023:0] stages_file;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file) || !$value$plusargs("stages=%s", stages_file)) begin
      $display("SCAN SHIFT FAIL: +chains= and +stages= are required");
      $finish;
    end
    $readmemh(chains_file, chain_table);
    $readmemh(stages_file, stage_table);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_table[chain][15:0] > longest)
        longest = chain_table[chain][15:0];
    end
    cycles = 2 * longest + 8;
    if (longest == 0 || cycles > DEPTH) begin
      $display("SCAN SHIFT FAIL: longest chain %0d does not fit the bench", longest);
      $finish;
    end

    out_checks = 0;
    stage_checks = 0;
    errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      history[chain][0] = $urandom % 2;
      scan_in[chain] = history[chain][0];
    end

    // Inputs change on the falling edge. After rising edge n, flop i of a chain holds the
    // bit applied before edge n - i, inverted at odd i, and scan_out shows the bit of
    // edge n - length + 1 at the chain's parity.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_table[chain][15:0];
        if (cycle >= length - 1) begin
          expected = history[chain][cycle - length + 1] ^ chain_table[chain][16];
          out_checks = out_checks + 1;
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (errors <= 10)
              $display("mismatch: scan_out[%0d] at cycle %0d is %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      if (cycle >= longest - 1) begin
        for (stage = 0; stage < STAGES; stage = stage + 1) begin
          chain = stage_table[stage][19:16];
          position = stage_table[stage][15:0];
          if (chain != OFF_CHAIN) begin
            expected = history[chain][cycle - position] ^ position[0];
            stage_checks = stage_checks + 1;
            if (~stage_qn[stage] !== expected) begin
              errors = errors + 1;
              if (errors <= 10)
                $display("mismatch: flop %0d of chain %0d (netlist flop %0d) at cycle %0d holds %b, expected %b",
                  position, chain, stage, cycle, ~stage_qn[stage], expected);
            end
          end
        end
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        history[chain][cycle + 1] = $urandom % 2;
        scan_in[chain] = history[chain][cycle + 1];
      end
    end

    if (errors == 0 && out_checks > 0 && stage_checks > 0)
      $display("SCAN SHIFT PASS: %0d cycles, %0d scan_out bits and %0d flop states checked", cycles, out_checks, stage_checks);
    else
      $display("SCAN SHIFT FAIL: %0d mismatches in %0d scan_out bits and %0d flop states", errors, out_checks, stage_checks);
    $finish;
  end

endmodule

// shared with the slice bench, which turns the access rules on outside its resets and the reset window inside them
package regfile_watch;
  bit     checking = 1'b0;
  longint clock_edge = 0;
  longint writes = 0;
  longint last_write_edge = -1;
  longint last_read_edge = -1;
  bit     reset_window = 1'b0;
  int     macros = 0;
  longint writes_by_macro [0:15];
  string  violation = "";

  // Icarus, which also reads this model, takes package variables as lvalues only inside the package
  function automatic int enrol();
    writes_by_macro[macros % 16] = 0;
    macros++;
    return macros - 1;
  endfunction

  function automatic void count_write(input int macro, input longint edge_number);
    writes++;
    last_write_edge = edge_number;
    writes_by_macro[macro % 16]++;
  endfunction

  function automatic void count_read(input longint edge_number);
    last_read_edge = edge_number;
  endfunction

  function automatic void report(input string text);
    if (violation == "")
      violation = text;
  endfunction

  // block issues in order
  // The first read of an even word 2s opens an issue of slot s, and each macro closes it with the
  // write of the high half of word 2s+1. The slice bench takes them from here for the accumulate span.
  longint issues = 0;
  longint issues_dropped = 0;
  longint first_open = 0;
  longint issue_edge [0:63];
  int     issue_slot [0:63];
  int     issue_readers [0:63];
  int     issue_writers [0:63];
  longint issue_last_write [0:63];

  function automatic void count_issue(input int slot, input longint edge_number);
    int index;
    if (issues == issues_dropped || issue_edge[(issues - 1) % 64] != edge_number) begin
      index = issues % 64;
      issue_edge[index] = edge_number;
      issue_slot[index] = slot;
      issue_readers[index] = 0;
      issue_writers[index] = 0;
      issue_last_write[index] = -1;
      issues++;
    end
    index = (issues - 1) % 64;
    if (issue_slot[index] != slot)
      report($sformatf("cycle %0d: slots %0d and %0d issued in one cycle", edge_number, issue_slot[index], slot));
    issue_readers[index]++;
  endfunction

  function automatic void count_last_write(input int slot, input longint edge_number);
    longint number;
    int index;
    number = first_open;
    while (number < issues) begin
      index = number % 64;
      if (issue_slot[index] == slot && issue_writers[index] < issue_readers[index]) begin
        issue_writers[index]++;
        issue_last_write[index] = edge_number;
        break;
      end
      number++;
    end
    if (number == issues)
      report($sformatf("cycle %0d: last write of slot %0d with no issue open", edge_number, slot));
    while (first_open < issues && issue_writers[first_open % 64] == issue_readers[first_open % 64])
      first_open++;
  endfunction

  function automatic void drop_issues();
    issues_dropped = issues;
    first_open = issues;
  endfunction
endpackage

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  import regfile_watch::*;

  reg [63:0] memory [0:127];

  // a read at the edge of a write to the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // accumulator access rules
  // A word read at edges c and c+1 has its low half written at c+2 and its high half at c+3, and is
  // touched at no other edge from c to c+3. Both ports are sampled at the rclk edge, because the slice
  // clocks them together.
  localparam [63:0] LOW_HALF = {{32{1'b0}}, {32{1'b1}}};
  localparam [63:0] HIGH_HALF = {{32{1'b1}}, {32{1'b0}}};

  string     macro_name;
  int        macro_number;
  longint    pair_start [0:127];
  reg        read_due [0:3];
  reg [6:0]  read_due_word [0:3];
  reg        write_due [0:3];
  reg [6:0]  write_due_word [0:3];
  reg [63:0] write_due_mask [0:3];

  initial begin
    macro_name = $sformatf("%m");
    macro_number = enrol();
    for (int word = 0; word < 128; word++)
      pair_start[word] = -8;
    for (int index = 0; index < 4; index++) begin
      read_due[index] = 1'b0;
      write_due[index] = 1'b0;
    end
  end

  function automatic string half_name(input [63:0] mask);
    if (mask == LOW_HALF)
      return "low half";
    if (mask == HIGH_HALF)
      return "high half";
    return $sformatf("mask %016h", mask);
  endfunction

  function automatic void violate(input longint edge_number, input int word, input string text);
    if (word < 0)
      report($sformatf("%s cycle %0d: %s", macro_name, edge_number, text));
    else
      report($sformatf("%s word %0d cycle %0d: %s", macro_name, word, edge_number, text));
  endfunction

  always @(posedge rclk) begin : rules
    longint     now;
    logic [1:0] slot;
    int         word;
    now = clock_edge;
    slot = now[1:0];

    if (ren_in === 1'b1)
      count_read(now);

    // The bench opens the window at the second edge after rst_n falls and closes it after the edge at
    // which the synchronizer output rises, the second after rst_n is released.
    if (reset_window && (ren_in !== 1'b0 || wen_in !== 1'b0))
      violate(now, -1, $sformatf("read enable %b and write enable %b in reset", ren_in, wen_in));

    if (!checking) begin
      for (int index = 0; index < 4; index++) begin
        read_due[index] = 1'b0;
        write_due[index] = 1'b0;
      end
    end else begin
      // reads
      if (read_due[slot]) begin
        if (ren_in !== 1'b1)
          violate(now, int'(read_due_word[slot]), "second read of the pair missing");
        else if (raddr_in !== read_due_word[slot])
          violate(now, int'(read_due_word[slot]),
                  $sformatf("word %0d read where the second read of the pair is due", raddr_in));
        read_due[slot] = 1'b0;
      end else if (ren_in === 1'b1) begin
        word = int'(raddr_in);
        if (now <= pair_start[word] + 3)
          violate(now, word, $sformatf("read inside the window of the pair read at cycle %0d", pair_start[word]));
        pair_start[word] = now;
        if (word % 2 == 0)
          count_issue(word / 2, now);
        read_due[slot + 2'd1] = 1'b1;
        read_due_word[slot + 2'd1] = raddr_in;
        write_due[slot + 2'd2] = 1'b1;
        write_due_word[slot + 2'd2] = raddr_in;
        write_due_mask[slot + 2'd2] = LOW_HALF;
        write_due[slot + 2'd3] = 1'b1;
        write_due_word[slot + 2'd3] = raddr_in;
        write_due_mask[slot + 2'd3] = HIGH_HALF;
      end else if (ren_in !== 1'b0) begin
        violate(now, -1, "read enable unknown");
      end

      // writes
      if (write_due[slot]) begin
        if (wen_in !== 1'b1)
          violate(now, int'(write_due_word[slot]), {"write of the ", half_name(write_due_mask[slot]), " missing"});
        else if (waddr_in !== write_due_word[slot] || wmask_in !== write_due_mask[slot])
          violate(now, int'(write_due_word[slot]), $sformatf("word %0d %s written where the %s is due",
                  waddr_in, half_name(wmask_in), half_name(write_due_mask[slot])));
        else if (write_due_word[slot][0] && write_due_mask[slot] == HIGH_HALF)
          count_last_write(int'(write_due_word[slot][6:1]), now);
        write_due[slot] = 1'b0;
      end else if (wen_in === 1'b1) begin
        violate(now, int'(waddr_in), {half_name(wmask_in), " written without a read pair two cycles before"});
      end else if (wen_in !== 1'b0) begin
        violate(now, -1, "write enable unknown");
      end

      if (wen_in === 1'b1)
        count_write(macro_number, now);
    end
  end

endmodule

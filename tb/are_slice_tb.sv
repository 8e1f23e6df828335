`timescale 1ns/1ps

module are_slice_tb;

  localparam longint LANES = 8;
  localparam longint ROWS = 4;
  localparam longint ACCUMULATE_LIMIT = 12;

  // clocks and resets
  real  clk_period_ns = 0.853;
  real  clk_low_ns = 0.427;
  real  clk_high_ns = 0.426;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // ports
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic [5:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire  [15:0]  m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  wire  [31:0]  ring_out_data;
  wire          ring_out_valid;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  are_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  typedef struct {
    logic [5:0]   user;
    logic         last;
    logic [31:0]  keep;
    logic [255:0] data;
    bit           latency_start;
    int           packet;
    int           line;
  } beat_t;

  typedef struct {
    logic [15:0]  user;
    logic [255:0] data;
    int           line;
    longint       cycle;
  } result_t;

  typedef struct {
    logic [31:0] word;
    int          line;
    bit          optional;
  } ring_word_t;

  typedef struct {
    int     packet;
    int     line;
    int     number;
    int     slot;
    bit     fp32;
    int     offset;
    int     first_beat;
    int     beats;
    longint first;
    longint last;
    bit     partial;
  } block_t;

  // queues shared by the player, drivers and monitors
  beat_t      input_queue[$];
  result_t    expected_results[$];
  result_t    seen_results[$];
  ring_word_t ring_queue[$];
  ring_word_t expected_ring[$];
  ring_word_t seen_ring[$];

  // run settings
  string       test_name = "";
  int unsigned seed = 1;
  int          stall_limit = 5000;
  longint      cycle_limit = 200000;
  int          quiet_cycles = 20;
  int          valid_percent = 100;
  int          ready_percent = 100;

  // run state
  bit     finished = 1'b0;
  bit     clk_monitor_on = 1'b0;
  bit     ring_monitor_on = 1'b0;
  longint cycle = 0;
  longint progress = 0;
  bit     quiet = 1'b0;
  bit     result_forbidden = 1'b0;
  // power-up holds rst_n until ring_rst_n has been low for 4 ring_clk cycles, as the power-up rule requires
  int     clk_reset_request = 32;
  int     clk_reset_left = 0;
  int     ring_reset_request = 8;
  int     ring_reset_left = 0;
  int     ring_reset_edges = 0;
  bit     beat_taken = 1'b0;
  bit     commit_offered = 1'b0;
  longint beats_taken = 0;
  longint results_checked = 0;
  longint ring_words_checked = 0;
  longint expectations = 0;
  event   sampled;

  // clk edges since rst_n fell and since it rose, for the reset window of the accumulator macros
  int     clk_reset_edges = 0;
  int     clk_release_edges = 2;
  bit     clk_reset_busy = 1'b0;
  int     clk_resets = 0;
  int     clk_resets_in_flight = 0;

  // previous m_axis sample for the stability checks
  logic         previous_rst_n = 1'b0;
  logic         previous_valid = 1'b0;
  logic         previous_ready = 1'b0;
  logic [255:0] previous_data = '0;
  logic [15:0]  previous_user = '0;

  // accumulate span of a LATENCY block, from its first beat in P0 to its last accumulator write
  bit     span_open = 1'b0;
  bit     span_format = 1'b0;
  int     span_offset = 0;
  int     span_beats = 0;
  int     span_halfwords = 0;
  longint span_first_cycle = 0;
  longint span_last_cycle = -1;
  longint span_writes_before = 0;
  longint span_macro_writes_before[0:15];
  longint span_writes_after = -1;

  // accumulate span of every block, from the issues and last writes seen at the macros
  block_t pending_blocks[$];
  bit     packet_fp32 = 1'b0;
  int     packet_number = 0;
  int     packet_line = 0;
  int     packet_slot = 0;
  int     packet_offset = 0;
  int     packet_beats = 0;
  longint issues_seen = 0;
  longint previous_scan = -100;
  longint completing_issued = 0;
  longint take_cycles[$];
  longint span_blocks = 0;
  longint span_gapped = 0;
  longint span_held = 0;
  longint span_credit_held = 0;
  longint span_late = 0;
  longint span_longest[2] = '{-1, -1};
  int     span_longest_line[2] = '{0, 0};

  // OUT records name the slots that each packet completes
  int       parse_packet = 0;
  bit       parse_packet_open = 1'b0;
  bit [63:0] packet_done_slots[int];

  // latency check
  bit     latency_next_in = 1'b0;
  int     latency_cycles = 0;
  int     latency_line = 0;
  bit     latency_armed = 1'b0;
  bit     latency_watch = 1'b0;
  longint latency_accept_cycle = 0;

  // packet tracking for the block count of a figure
  bit packet_open = 1'b0;
  int packet_halfwords = 0;

  // configuration as executed on the ring, used only to count blocks
  logic ring_format = 1'b0;
  logic committed_format = 1'b0;
  logic previous_ring_in_valid = 1'b0;
  logic [31:0] previous_ring_in_data = '0;

  // open figures
  longint figure_first_cycle[string];
  longint figure_last_cycle[string];
  longint figure_blocks[string];
  realtime figure_first_time[string];
  realtime figure_last_time[string];

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic string result_fields(input logic [15:0] user);
    return $sformatf("scale %02h slot %0d error %0d zero %0d", user[7:0], user[13:8], user[14], user[15]);
  endfunction

  function automatic string ring_fields(input logic [31:0] word);
    return $sformatf("done %0d write %0d hop %0d address %02h data %04h",
                     word[31], word[30], word[29:24], word[23:16], word[15:0]);
  endfunction

  // in-order comparison of results and ring words
  function automatic void match_results();
    result_t expected;
    result_t seen;
    string elements;
    while (!finished && expected_results.size() > 0 && seen_results.size() > 0) begin
      expected = expected_results.pop_front();
      seen = seen_results.pop_front();
      if (seen.user !== expected.user || seen.data !== expected.data) begin
        elements = "";
        for (int i = 0; i < 32; i++) begin
          if (seen.data[8*i +: 8] !== expected.data[8*i +: 8])
            elements = {elements, $sformatf(" %0d:%02h/%02h", i, seen.data[8*i +: 8], expected.data[8*i +: 8])};
        end
        $display("expected tuser %04h (%s) tdata %064h", expected.user, result_fields(expected.user), expected.data);
        $display("got      tuser %04h (%s) tdata %064h", seen.user, result_fields(seen.user), seen.data);
        if (elements != "")
          $display("elements differing (index:got/expected)%s", elements);
        fail($sformatf("OUT line %0d: result taken at cycle %0d differs", expected.line, seen.cycle));
        return;
      end
      results_checked++;
    end
  endfunction

  function automatic void match_ring();
    ring_word_t expected;
    ring_word_t seen;
    while (!finished && expected_ring.size() > 0 && seen_ring.size() > 0) begin
      expected = expected_ring.pop_front();
      if (expected.optional && seen_ring[0].word !== expected.word)
        continue;
      seen = seen_ring.pop_front();
      if (seen.word !== expected.word) begin
        fail($sformatf("RINGOUT line %0d: got %08h (%s), expected %08h (%s)", expected.line,
                       seen.word, ring_fields(seen.word), expected.word, ring_fields(expected.word)));
        return;
      end
      ring_words_checked++;
    end
  endfunction

  // payload halfwords of one beat, from the tkeep rules of the packet
  function automatic int beat_halfwords(input logic [31:0] keep, input bit first, input bit last);
    int leading;
    int end_index;
    bit all_null;
    leading = 0;
    end_index = 0;
    all_null = 1'b1;
    for (int h = 15; h >= 0; h--) begin
      if (keep[2*h +: 2] != 2'b00) begin
        all_null = 1'b0;
        leading = h;
      end
    end
    for (int h = 0; h < 16; h++) begin
      if (keep[2*h +: 2] != 2'b00)
        end_index = h + 1;
    end
    if (all_null)
      leading = last ? 16 : 0;
    if (first && last)
      return (end_index > leading) ? end_index - leading : 0;
    if (first)
      return 16 - leading;
    if (last)
      return end_index;
    return 16;
  endfunction

  // accumulate span
  function automatic void open_span(input beat_t beat);
    int leading;
    leading = 0;
    while (leading < 16 && beat.keep[2*leading +: 2] == 2'b00)
      leading++;
    span_open = 1'b1;
    span_format = committed_format;
    span_offset = leading % 16;
    span_beats = 0;
    span_halfwords = 0;
    span_first_cycle = cycle;
    span_last_cycle = -1;
    span_writes_before = regfile_watch::writes;
    span_macro_writes_before = regfile_watch::writes_by_macro;
    span_writes_after = -1;
  endfunction

  function automatic void close_span();
    string  name;
    longint writes;
    longint last_write_cycle;
    longint span;
    int     blocks;
    longint full_macros;
    span_open = 1'b0;
    name = $sformatf("LATENCY line %0d, %s at offset %0d", latency_line, span_format ? "FP32" : "BF16", span_offset);
    blocks = span_format ? (span_halfwords + 63) / 64 : (span_halfwords + 31) / 32;
    if (span_last_cycle < 0 || blocks != 1) begin
      fail($sformatf("%s: %0d blocks in %0d beats, one whole packet of one block expected by cycle %0d", name, blocks,
                     span_beats, cycle));
      return;
    end

    // every row of the block writes its half word in each of the eight macros
    writes = regfile_watch::writes - span_writes_before;
    full_macros = 0;
    for (int macro = 0; macro < 16; macro++) begin
      if (regfile_watch::writes_by_macro[macro] - span_macro_writes_before[macro] == ROWS)
        full_macros++;
    end
    if (writes != LANES * ROWS || full_macros != LANES) begin
      fail($sformatf("%s: %0d accumulator writes by cycle %0d, %0d macros with %0d each; %0d in %0d macros expected",
                     name, writes, cycle - 2, full_macros, ROWS, LANES * ROWS, LANES));
      return;
    end

    // the macro samples a write at the edge that ends its cycle
    last_write_cycle = regfile_watch::last_write_edge - 1;
    span = last_write_cycle - span_first_cycle;
    $display("NOTE accumulate span %s: %0d beats in P0 from cycle %0d to %0d, last accumulator write in cycle %0d, %0d cycles",
             name, span_beats, span_first_cycle, span_last_cycle, last_write_cycle, span);
    if (span > ACCUMULATE_LIMIT)
      fail($sformatf("%s: accumulate span %0d cycles, over the limit of %0d", name, span, ACCUMULATE_LIMIT));
    else if (last_write_cycle != span_last_cycle + 7)
      fail($sformatf("%s: last accumulator write in cycle %0d, the schedule puts it at L+7 = %0d", name,
                     last_write_cycle, span_last_cycle + 7));
    span_writes_after = regfile_watch::writes;
  endfunction

  // blocks of a packet, from the beats taken at the port
  function automatic void track_blocks(input beat_t beat, input int taken, input int payload);
    block_t block;
    int     size;
    int     leading;
    if (!packet_open) begin
      leading = 0;
      while (leading < 16 && beat.keep[2*leading +: 2] == 2'b00)
        leading++;
      packet_fp32 = committed_format;
      packet_number = beat.packet;
      packet_line = beat.line;
      packet_slot = beat.user;
      packet_offset = leading % 16;
      packet_beats = 0;
    end
    packet_beats++;
    size = packet_fp32 ? 64 : 32;

    for (int start = (taken + size - 1) / size * size; start < taken + payload; start += size) begin
      block.packet = packet_number;
      block.line = packet_line;
      block.number = start / size;
      block.slot = (packet_slot + block.number) % 64;
      block.fp32 = packet_fp32;
      block.offset = packet_offset;
      block.first_beat = packet_beats;
      block.beats = 0;
      block.first = cycle;
      block.last = -1;
      block.partial = 1'b0;
      pending_blocks.push_back(block);
    end

    // a full block ends with its last halfword, a short one with the packet
    foreach (pending_blocks[i]) begin
      if (pending_blocks[i].packet == packet_number && pending_blocks[i].last < 0
          && ((pending_blocks[i].number + 1) * size <= taken + payload || beat.last)) begin
        pending_blocks[i].last = cycle;
        pending_blocks[i].beats = packet_beats - pending_blocks[i].first_beat + 1;
        pending_blocks[i].partial = (pending_blocks[i].number + 1) * size > taken + payload;
      end
    end
  endfunction

  // One issue seen at the macros closes the oldest block taken at the port. The scan cycle is the
  // cycle of the first read, and a block could first be scanned two cycles after its last beat was in
  // P0, four after the previous scan, and, if it completes, two after the result that frees its credit.
  function automatic void close_block(input longint read_edge, input int slot, input int readers,
                                      input longint write_edge);
    block_t block;
    string  name;
    longint scan;
    longint write;
    longint possible;
    longint held;
    longint span;
    bit     completes;
    scan = read_edge - 1;
    write = write_edge - 1;
    if (pending_blocks.size() == 0) begin
      fail($sformatf("slot %0d issued in cycle %0d with no block taken at the port", slot, scan));
      return;
    end
    block = pending_blocks.pop_front();
    name = $sformatf("IN line %0d block %0d (slot %0d, %s at offset %0d)", block.line, block.number, block.slot,
                     block.fp32 ? "FP32" : "BF16", block.offset);
    if (readers != LANES) begin
      fail($sformatf("%s: issued in cycle %0d at %0d macros, %0d expected", name, scan, readers, LANES));
      return;
    end
    if (block.last < 0) begin
      fail($sformatf("%s: issued in cycle %0d before its last beat was taken", name, scan));
      return;
    end
    if (slot != block.slot) begin
      fail($sformatf("%s: slot %0d issued in cycle %0d", name, slot, scan));
      return;
    end

    completes = packet_done_slots.exists(block.packet) && packet_done_slots[block.packet][block.slot];
    possible = block.last + 2;
    if (previous_scan + 4 > possible)
      possible = previous_scan + 4;
    if (completes && completing_issued >= 8) begin
      if (take_cycles.size() <= completing_issued - 8 || take_cycles[completing_issued - 8] + 2 > scan) begin
        fail($sformatf("%s: completing block issued in cycle %0d with all eight output credits held", name, scan));
        return;
      end
      if (take_cycles[completing_issued - 8] + 2 > possible) begin
        possible = take_cycles[completing_issued - 8] + 2;
        span_credit_held++;
      end
    end
    if (completes)
      completing_issued++;
    previous_scan = scan;

    held = (scan < possible ? scan : possible) - (block.last + 2);
    if (held < 0)
      held = 0;
    span = block.beats - 1 + write - block.last - held;
    span_blocks++;
    if (block.last - block.first != block.beats - 1)
      span_gapped++;
    if (held > 0)
      span_held++;
    if (scan > possible) begin
      span_late++;
      $display("NOTE %s: %s block scanned in cycle %0d, %0d after its first possible cycle, accumulate span %0d cycles",
               name, block.partial ? "short" : "whole", scan, scan - possible, span);
    end
    if (span > span_longest[block.fp32]) begin
      span_longest[block.fp32] = span;
      span_longest_line[block.fp32] = block.line;
    end
    if (span > ACCUMULATE_LIMIT)
      fail($sformatf("%s: %0d beats in P0 from cycle %0d to %0d, scan in cycle %0d (first possible %0d), last accumulator write in cycle %0d, accumulate span %0d cycles, over the limit of %0d",
                     name, block.beats, block.first, block.last, scan, possible, write, span, ACCUMULATE_LIMIT));
  endfunction

  function automatic void take_issues();
    int index;
    while (!finished && issues_seen < regfile_watch::issues) begin
      if (regfile_watch::issues - issues_seen > 64) begin
        fail($sformatf("%0d block issues at the macros not yet taken by cycle %0d", regfile_watch::issues - issues_seen,
                       cycle));
        return;
      end
      index = int'(issues_seen % 64);
      if (regfile_watch::issue_writers[index] != regfile_watch::issue_readers[index]
          || regfile_watch::issue_last_write[index] >= cycle)
        return;
      issues_seen++;
      close_block(regfile_watch::issue_edge[index], regfile_watch::issue_slot[index],
                  regfile_watch::issue_readers[index], regfile_watch::issue_last_write[index]);
    end
  endfunction

  function automatic void drop_blocks();
    take_issues();
    pending_blocks.delete();
    regfile_watch::drop_issues();
    issues_seen = regfile_watch::issues;
    previous_scan = -100;
    completing_issued = 0;
    take_cycles.delete();
  endfunction

  // A read at the last edge before rst_n falls puts its row in the lanes at the first edge of the
  // reset, so the reset window then shows whether the lanes drop it.
  function automatic void reset_met_rows();
    bit in_flight;
    in_flight = regfile_watch::last_read_edge == cycle;
    if (!clk_monitor_on)
      return;
    clk_resets++;
    if (in_flight) begin
      clk_resets_in_flight++;
      $display("NOTE rst_n asserted in cycle %0d with rows in flight", cycle);
    end else begin
      $display("NOTE rst_n asserted in cycle %0d", cycle);
    end
    if (clk_reset_busy && !in_flight)
      fail($sformatf("rst_n asserted in cycle %0d with no accumulator read at the edge before, rows in flight expected",
                     cycle));
    clk_reset_busy = 1'b0;
  endfunction

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      if (clk_period_ns < 0.01)
        fail($sformatf("period_ns %f is not usable", clk_period_ns));
    end
    clk_low_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_high_ns = clk_period_ns - clk_low_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // ring_clk starts at an arbitrary phase to clk
  initial begin
    #1.37;
    forever begin
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
      #2.0;
    end
  end

  // clk side drivers: reset, input stream, output ready
  always @(negedge clk) begin
    if (!rst_n)
      clk_reset_edges++;
    else if (clk_release_edges < 2)
      clk_release_edges++;

    if (clk_reset_request > 0) begin
      rst_n = 1'b0;
      clk_reset_left = clk_reset_request;
      clk_reset_request = 0;
      clk_reset_edges = 0;
      reset_met_rows();
    end else if (clk_reset_left > 0) begin
      clk_reset_left--;
      if (clk_reset_left == 0) begin
        rst_n = 1'b1;
        clk_monitor_on = 1'b1;
        clk_release_edges = 0;
      end
    end

    if (!rst_n) begin
      input_queue.delete();
      s_axis_tvalid = 1'b0;
      beat_taken = 1'b0;
    end else if (beat_taken || !s_axis_tvalid) begin
      beat_taken = 1'b0;
      if (input_queue.size() > 0 && $urandom_range(99, 0) < valid_percent) begin
        s_axis_tuser = input_queue[0].user;
        s_axis_tlast = input_queue[0].last;
        s_axis_tkeep = input_queue[0].keep;
        s_axis_tdata = input_queue[0].data;
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end

    m_axis_tready = $urandom_range(99, 0) < ready_percent;

    regfile_watch::clock_edge = cycle + 1;
    regfile_watch::checking = rst_n && clk_monitor_on;
    regfile_watch::reset_window = rst_n ? clk_release_edges < 2 : clk_reset_edges >= 1;
  end

  // clk side monitor
  always @(posedge clk) begin
    beat_t beat;
    int blocks;
    int halfwords;
    cycle++;

    if (clk_monitor_on && !finished) begin
      if (regfile_watch::violation != "")
        fail({"accumulator access ", regfile_watch::violation});
      if (m_axis_tlast !== m_axis_tvalid)
        fail($sformatf("m_axis_tlast %b with m_axis_tvalid %b at cycle %0d", m_axis_tlast, m_axis_tvalid, cycle));
      if (!rst_n && s_axis_tready === 1'b1)
        fail($sformatf("s_axis_tready high in reset at cycle %0d", cycle));
      if (!commit_offered && s_axis_tready === 1'b1)
        fail($sformatf("s_axis_tready high at cycle %0d before any COMMIT", cycle));
      if (!rst_n && m_axis_tvalid === 1'b1)
        fail($sformatf("m_axis_tvalid high in reset at cycle %0d", cycle));
      if (rst_n && previous_rst_n && previous_valid && !previous_ready) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid withdrawn before the result was taken at cycle %0d", cycle));
        else if (m_axis_tdata !== previous_data || m_axis_tuser !== previous_user)
          fail($sformatf("m_axis_tdata or m_axis_tuser changed while stalled at cycle %0d", cycle));
      end
      if (quiet && m_axis_tvalid)
        fail($sformatf("m_axis result with tuser %04h (%s) at cycle %0d, none expected",
                       m_axis_tuser, result_fields(m_axis_tuser), cycle));

      // latency of a single-block packet
      if (latency_watch) begin
        if (m_axis_tvalid && cycle - latency_accept_cycle != longint'(latency_cycles))
          fail($sformatf("LATENCY line %0d: result valid %0d cycles after the last beat, expected %0d",
                         latency_line, cycle - latency_accept_cycle, latency_cycles));
        else if (m_axis_tvalid) begin
          latency_watch = 1'b0;
          $display("NOTE latency %0d cycles", latency_cycles);
          if (span_writes_after >= 0 && regfile_watch::writes != span_writes_after)
            fail($sformatf("LATENCY line %0d: %0d accumulator writes after the accumulate span closed", latency_line,
                           regfile_watch::writes - span_writes_after));
        end
        else if (cycle - latency_accept_cycle >= longint'(latency_cycles))
          fail($sformatf("LATENCY line %0d: no result %0d cycles after the last beat",
                         latency_line, latency_cycles));
      end

      // closed two edges after the macros sample a write in cycle first + 13, so one over the limit is still measured
      if (span_open && cycle == span_first_cycle + ACCUMULATE_LIMIT + 3)
        close_span();

      if (!rst_n) begin
        drop_blocks();
        packet_open = 1'b0;
        packet_halfwords = 0;
        latency_armed = 1'b0;
        latency_watch = 1'b0;
        span_open = 1'b0;
      end

      // input beat taken
      if (s_axis_tvalid && s_axis_tready && rst_n && input_queue.size() == 0)
        fail($sformatf("input beat taken at cycle %0d with none queued", cycle));
      if (s_axis_tvalid && s_axis_tready && rst_n && !finished) begin
        beat = input_queue.pop_front();
        beat_taken = 1'b1;
        beats_taken++;
        progress++;
        foreach (figure_first_cycle[name]) begin
          if (figure_first_cycle[name] < 0) begin
            figure_first_cycle[name] = cycle;
            figure_first_time[name] = $realtime;
          end
        end
        halfwords = beat_halfwords(beat.keep, !packet_open, beat.last);
        track_blocks(beat, packet_halfwords, halfwords);
        packet_halfwords += halfwords;
        packet_open = !beat.last;
        if (beat.last) begin
          blocks = committed_format ? (packet_halfwords + 63) / 64 : (packet_halfwords + 31) / 32;
          foreach (figure_blocks[name])
            figure_blocks[name] += longint'(blocks);
          packet_halfwords = 0;
        end
        if (beat.latency_start) begin
          latency_armed = 1'b1;
          open_span(beat);
        end
        if (span_open && span_last_cycle < 0) begin
          span_beats++;
          span_halfwords += beat_halfwords(beat.keep, span_beats == 1, beat.last);
          if (beat.last)
            span_last_cycle = cycle;
        end
        if (latency_armed && beat.last) begin
          latency_armed = 1'b0;
          latency_watch = 1'b1;
          latency_accept_cycle = cycle;
        end
      end

      // result taken
      if (m_axis_tvalid && m_axis_tready && rst_n && !finished) begin
        progress++;
        foreach (figure_last_cycle[name]) begin
          figure_last_cycle[name] = cycle;
          figure_last_time[name] = $realtime;
        end
        if (result_forbidden)
          fail($sformatf("m_axis result with tuser %04h (%s) at cycle %0d after a reset, before any OUT",
                         m_axis_tuser, result_fields(m_axis_tuser), cycle));
        seen_results.push_back('{user: m_axis_tuser, data: m_axis_tdata, line: 0, cycle: cycle});
        match_results();
        take_cycles.push_back(cycle - 1);
      end

      take_issues();
    end

    previous_rst_n = rst_n;
    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_data = m_axis_tdata;
    previous_user = m_axis_tuser;

    if (cycle >= cycle_limit)
      fail($sformatf("watchdog: %0d cycles of clk", cycle));
    ->sampled;
  end

  // ring driver, one queued word a cycle
  always @(negedge ring_clk) begin
    if (ring_reset_request > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
    end else if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n = 1'b1;
        ring_monitor_on = 1'b1;
      end
    end

    if (ring_monitor_on && ring_queue.size() > 0) begin
      if (ring_queue[0].word[31:16] == 16'h4002)
        commit_offered = 1'b1;
      ring_in_data = ring_queue[0].word;
      void'(ring_queue.pop_front());
      ring_in_valid = 1'b1;
      progress++;
    end else begin
      ring_in_valid = 1'b0;
    end
  end

  // ring monitor
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_reset_edges++;
    else
      ring_reset_edges = 0;

    // a COMMIT executed as the reset arrives still leaves the node, so FORMAT returns to BF16 only
    // once ring_out_valid must be low
    if (ring_reset_edges == 4)
      ring_format = 1'b0;

    if (ring_monitor_on && !finished) begin
      // two synchronizer stages and one reset cycle have passed by the fourth edge
      if (ring_reset_edges >= 4 && ring_out_valid === 1'b1)
        fail($sformatf("ring_out_valid high in the %0dth cycle of ring reset", ring_reset_edges));
      if (ring_out_valid) begin
        progress++;
        if (previous_ring_in_valid && !previous_ring_in_data[31] && previous_ring_in_data[30]
            && previous_ring_in_data[29:24] == 6'd0 && ring_out_data[31]) begin
          if (previous_ring_in_data[23:16] == 8'h00)
            ring_format = previous_ring_in_data[0];
          if (previous_ring_in_data[23:16] == 8'h02)
            committed_format = ring_format;
        end
        seen_ring.push_back('{word: ring_out_data, line: 0, optional: 1'b0});
        match_ring();
      end
    end

    previous_ring_in_valid = ring_in_valid;
    previous_ring_in_data = ring_in_data;
  end

  // record player
  function automatic void split(input string text, ref string tokens[$]);
    int start;
    byte character;
    tokens.delete();
    start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      character = (i < text.len()) ? text.getc(i) : 8'h20;
      if (character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d) begin
        if (start >= 0)
          tokens.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic string trim_end(input string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text.getc(last) == 8'h0a || text.getc(last) == 8'h0d || text.getc(last) == 8'h20))
      last--;
    return last >= 0 ? text.substr(0, last) : "";
  endfunction

  function automatic bit parse_hex(input string token, input int digits, output logic [255:0] value);
    byte character;
    value = '0;
    if (token.len() == 0 || token.len() > digits)
      return 1'b0;
    for (int i = 0; i < token.len(); i++) begin
      character = token.getc(i);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
            || (character >= "A" && character <= "F")))
        return 1'b0;
    end
    return $sscanf(token, "%h", value) == 1;
  endfunction

  function automatic bit parse_count(input string token, output int value);
    byte character;
    value = 0;
    if (token.len() == 0 || token.len() > 9)
      return 1'b0;
    for (int i = 0; i < token.len(); i++) begin
      character = token.getc(i);
      if (character < "0" || character > "9")
        return 1'b0;
    end
    value = token.atoi();
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(input string token, output real value);
    byte character;
    int  points;
    value = 0.0;
    points = 0;
    if (token.len() == 0 || token.len() > 12)
      return 1'b0;
    for (int i = 0; i < token.len(); i++) begin
      character = token.getc(i);
      if (character == ".")
        points++;
      else if (character < "0" || character > "9")
        return 1'b0;
    end
    if (points > 1 || token.getc(0) == "." || token.getc(token.len() - 1) == ".")
      return 1'b0;
    value = token.atoreal();
    return 1'b1;
  endfunction

  function automatic bit required_ring_words();
    foreach (expected_ring[i]) begin
      if (!expected_ring[i].optional)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit all_done();
    return input_queue.size() == 0 && !s_axis_tvalid && ring_queue.size() == 0 && !ring_in_valid
           && expected_results.size() == 0 && !required_ring_words()
           && !latency_armed && !latency_watch && !span_open && pending_blocks.size() == 0;
  endfunction

  task automatic synchronize(input string where);
    longint last_progress;
    int stalled;
    string latency_state;
    last_progress = progress;
    stalled = 0;
    while (!all_done() && !finished) begin
      @(sampled);
      if (progress != last_progress) begin
        last_progress = progress;
        stalled = 0;
      end else begin
        stalled++;
      end
      latency_state = "";
      if (latency_armed || latency_watch || span_open)
        latency_state = ", latency check open";
      if (stalled >= stall_limit)
        fail($sformatf("%s: no progress for %0d cycles, %0d beats queued, %0d OUT and %0d RINGOUT expected, %0d ring words queued, %0d blocks not yet written%s",
                       where, stalled, input_queue.size(), expected_results.size(), expected_ring.size(),
                       ring_queue.size(), pending_blocks.size(), latency_state));
    end
    quiet = 1'b1;
    repeat (quiet_cycles) @(sampled);
    quiet = 1'b0;
    expected_ring.delete();
    if (seen_results.size() > 0)
      fail($sformatf("%s: m_axis result with tuser %04h (%s) taken at cycle %0d, none expected", where,
                     seen_results[0].user, result_fields(seen_results[0].user), seen_results[0].cycle));
    if (seen_ring.size() > 0)
      fail($sformatf("%s: ring_out word %08h (%s), none expected", where,
                     seen_ring[0].word, ring_fields(seen_ring[0].word)));
  endtask

  initial begin : player
    int          file;
    int          line_number;
    string       line;
    string       text;
    string       tokens[$];
    string       record;
    string       where;
    string       name;
    logic [255:0] value[4];
    int          count;
    real         limit;
    real         measured;
    bit          parsed;
    beat_t       beat;
    string       figure_names[$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_cycles=%d", stall_limit));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    void'($urandom(seed));
    file = 0;
    if (test_name == "")
      fail("no +test=NAME given");
    else
      file = $fopen({"tests/cases/", test_name, ".txt"}, "r");
    if (!finished && file == 0)
      fail({"cannot open tests/cases/", test_name, ".txt"});
    if (!finished)
      $display("NOTE test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);

    // both synchronizers must have released before the first record, or its ring words would be lost
    while (!finished && !(clk_monitor_on && ring_monitor_on))
      @(sampled);
    repeat (4) @(posedge ring_clk);
    @(sampled);

    line_number = 0;
    while (!finished && $fgets(line, file) > 0) begin
      line_number++;
      text = trim_end(line);
      split(text, tokens);
      if (tokens.size() == 0)
        continue;
      record = tokens[0];
      if (record.getc(0) == "#")
        continue;
      where = $sformatf("%s line %0d", record, line_number);
      parsed = 1'b1;

      case (record)
        "IN": begin
          parsed = tokens.size() == 5 && parse_hex(tokens[1], 2, value[0]) && parse_hex(tokens[2], 1, value[1])
                   && parse_hex(tokens[3], 8, value[2]) && parse_hex(tokens[4], 64, value[3])
                   && value[0] < 64 && value[1] < 2;
          if (parsed) begin
            beat.user = value[0][5:0];
            beat.last = value[1][0];
            beat.keep = value[2][31:0];
            beat.data = value[3];
            beat.latency_start = latency_next_in;
            latency_next_in = 1'b0;
            if (!parse_packet_open)
              parse_packet++;
            parse_packet_open = !beat.last;
            beat.packet = parse_packet;
            beat.line = line_number;
            input_queue.push_back(beat);
          end
        end

        "OUT": begin
          parsed = tokens.size() == 3 && parse_hex(tokens[1], 4, value[0]) && parse_hex(tokens[2], 64, value[1]);
          if (parsed) begin
            expected_results.push_back('{user: value[0][15:0], data: value[1], line: line_number, cycle: 0});
            if (!packet_done_slots.exists(parse_packet))
              packet_done_slots[parse_packet] = '0;
            packet_done_slots[parse_packet][value[0][13:8]] = 1'b1;
            expectations++;
            result_forbidden = 1'b0;
            match_results();
          end
        end

        "RING": begin
          parsed = tokens.size() == 2 && parse_hex(tokens[1], 8, value[0]);
          if (parsed)
            ring_queue.push_back('{word: value[0][31:0], line: line_number, optional: 1'b0});
        end

        "RINGOUT", "RINGMAY": begin
          parsed = tokens.size() == 2 && parse_hex(tokens[1], 8, value[0]);
          if (parsed) begin
            expected_ring.push_back('{word: value[0][31:0], line: line_number, optional: record == "RINGMAY"});
            expectations++;
            match_ring();
          end
        end

        "VALID": begin
          parsed = tokens.size() == 2 && parse_count(tokens[1], count) && count <= 100;
          if (parsed)
            valid_percent = count;
        end

        "READY": begin
          parsed = tokens.size() == 2 && parse_count(tokens[1], count) && count <= 100;
          if (parsed)
            ready_percent = count;
        end

        "WAIT": begin
          parsed = tokens.size() == 2 && parse_count(tokens[1], count);
          if (parsed)
            repeat (count) @(sampled);
        end

        "SYNC": begin
          parsed = tokens.size() == 1;
          if (parsed)
            synchronize(where);
        end

        "RESET": begin
          parsed = (tokens.size() == 3 || (tokens.size() == 4 && tokens[3] == "busy" && tokens[1] != "r"))
                   && (tokens[1] == "c" || tokens[1] == "r" || tokens[1] == "b")
                   && parse_count(tokens[2], count) && count > 0;
          if (parsed) begin
            clk_reset_busy = tokens.size() == 4;
            if (tokens[1] != "r") begin
              if (expected_results.size() > 0)
                fail($sformatf("%s: %0d OUT still expected when the reset is played", where, expected_results.size()));
              if (seen_results.size() > 0)
                fail($sformatf("%s: m_axis result with tuser %04h (%s) taken at cycle %0d, none expected", where,
                               seen_results[0].user, result_fields(seen_results[0].user), seen_results[0].cycle));
              result_forbidden = 1'b1;
              clk_reset_request = count;
            end
            if (tokens[1] != "c")
              ring_reset_request = count;
            @(sampled);
            while (!finished && (clk_reset_request > 0 || clk_reset_left > 0 || ring_reset_request > 0 || ring_reset_left > 0))
              @(sampled);
          end
        end

        "FIGURE": begin
          limit = 0.0;
          parsed = (tokens.size() == 3 && (tokens[2] == "start" || tokens[2] == "stop"))
                   || (tokens.size() == 4 && tokens[2] == "stop" && parse_count(tokens[3], count) && count > 0)
                   || (tokens.size() == 5 && tokens[2] == "stop" && parse_count(tokens[3], count) && count > 0
                       && parse_decimal(tokens[4], limit) && limit > 0.0);
          name = "";
          if (parsed)
            name = tokens[1];
          if (parsed && tokens.size() >= 4 && figure_blocks.exists(name)) begin
            if (figure_blocks[name] != longint'(count))
              $display("NOTE %s: %0d blocks stated, %0d counted from tkeep", name, count, figure_blocks[name]);
            figure_blocks[name] = longint'(count);
          end
          if (parsed && tokens[2] == "start") begin
            if (figure_blocks.exists(name))
              fail($sformatf("%s: figure %s is already open", where, name));
            figure_first_cycle[name] = -1;
            figure_last_cycle[name] = -1;
            figure_blocks[name] = 0;
            figure_first_time[name] = 0;
            figure_last_time[name] = 0;
          end else if (parsed) begin
            if (!figure_blocks.exists(name))
              fail($sformatf("%s: figure %s was never started", where, name));
            else if (figure_first_cycle[name] < 0 || figure_last_cycle[name] < figure_first_cycle[name]
                     || figure_blocks[name] == 0)
              fail($sformatf("%s: figure %s measured nothing (%0d blocks)", where, name, figure_blocks[name]));
            else begin
              measured = real'(figure_last_cycle[name] - figure_first_cycle[name]) / real'(figure_blocks[name]);
              $display("FIGURE %s %0.3f", name, measured);
              $display("FIGURE %s_start_ns %0.3f", name, figure_first_time[name]);
              $display("FIGURE %s_stop_ns %0.3f", name, figure_last_time[name]);
              $display("NOTE %s: %0d blocks in %0d cycles", name, figure_blocks[name],
                       figure_last_cycle[name] - figure_first_cycle[name]);
              if (limit > 0.0 && measured > limit)
                fail($sformatf("%s: figure %s is %0.3f cycles a block, over its limit of %0.3f", where, name, measured,
                               limit));
              figure_first_cycle.delete(name);
              figure_last_cycle.delete(name);
              figure_blocks.delete(name);
              figure_first_time.delete(name);
              figure_last_time.delete(name);
            end
          end
        end

        "LATENCY": begin
          parsed = tokens.size() == 2 && parse_count(tokens[1], count) && count > 0;
          if (parsed) begin
            latency_next_in = 1'b1;
            latency_cycles = count;
            latency_line = line_number;
          end
        end

        "NOTE": begin
          if (text.len() > 5)
            $display("NOTE %s", text.substr(5, text.len() - 1));
          else
            $display("NOTE");
        end

        default: begin
          fail($sformatf("line %0d: unknown record %s", line_number, record));
        end
      endcase

      if (!parsed)
        fail($sformatf("%s: cannot parse '%s'", where, text));
    end

    if (file != 0)
      $fclose(file);
    if (!finished)
      synchronize("end of case");
    if (!finished && latency_next_in)
      fail($sformatf("LATENCY line %0d: no IN record follows", latency_line));
    foreach (figure_blocks[name])
      figure_names.push_back(name);
    if (!finished && figure_names.size() > 0)
      fail($sformatf("figure %s was never stopped", figure_names[0]));
    if (!finished && expectations == 0)
      fail("the case expects no output, so it checks nothing");
    if (!finished && regfile_watch::violation != "")
      fail({"accumulator access ", regfile_watch::violation});

    // the access rules are live only if the eight macros took writes through the model
    if (!finished && longint'(regfile_watch::macros) != LANES)
      fail($sformatf("%0d accumulator macros found, %0d expected", regfile_watch::macros, LANES));
    if (!finished && results_checked > 0 && regfile_watch::writes == 0)
      fail("results checked with no accumulator write seen, so the access rules checked nothing");
    if (!finished && beats_taken > 0 && span_blocks == 0)
      fail("beats taken with no block seen at the macros, so no accumulate span was measured");
    if (!finished && span_blocks > 0) begin
      $display("NOTE accumulate span of %0d blocks: %0d with gaps at the port, %0d held at the scan stage (%0d for a credit), %0d scanned after their first possible cycle",
               span_blocks, span_gapped, span_held, span_credit_held, span_late);
      for (int fp32 = 0; fp32 < 2; fp32++) begin
        if (span_longest[fp32] >= 0)
          $display("NOTE longest %s accumulate span %0d cycles, first at the packet of IN line %0d", fp32 ? "FP32" : "BF16",
                   span_longest[fp32], span_longest_line[fp32]);
      end
    end
    if (!finished && span_longest[0] >= 0)
      $display("FIGURE bf16_accumulate_cycles %0d", span_longest[0]);
    if (!finished && span_longest[1] >= 0)
      $display("FIGURE fp32_accumulate_cycles %0d", span_longest[1]);
    if (!finished) begin
      $display("NOTE %0d cycles, %0d beats taken, %0d results and %0d ring words checked",
               cycle, beats_taken, results_checked, ring_words_checked);
      if (clk_resets > 0)
        $display("NOTE %0d rst_n resets after power-up, %0d with rows in flight", clk_resets, clk_resets_in_flight);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

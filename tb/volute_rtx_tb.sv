// Volute-RTX top-level testbench

`timescale 1ns/1ps

module volute_rtx_tb;

  import volute_rtx_tb_pkg::*;

  // clocks
  real core_period = 1.111;
  real core_high = 0.556;
  real core_low = 0.555;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  longint cycle = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    core_high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  always #5 apb_clk = ~apb_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ports
  // The resets start high, so that their fall at time 0 is an edge that clears the reset
  // synchronizers before the first clock edge. A gate-level run starts every flop at random,
  // and a synchronizer left at 1 let assertions fire on the random state.
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic wr_valid;
  logic wr_ready = 1'b0;
  logic [47:0] wr_addr;
  logic [255:0] wr_data;
  logic [31:0] wr_strb;
  logic wr_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic pm_req = 1'b0;
  logic pm_pgood = 1'b1;
  logic pm_ack;
  logic [10:0] scan_out;

  volute_rtx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_strb(wr_strb),
    .wr_last(wr_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .pm_req(pm_req),
    .pm_pgood(pm_pgood),
    .pm_ack(pm_ack),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(11'b0),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Errors and verdict

  string test_name = "workload";
  int error_count = 0;
  int error_limit = 20;
  int longest_wait = 0;
  string first_error = "";

  function automatic string now();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  // The verdict routines live in one object, so that the compiled bench holds them once
  class Verdict;

    function automatic void fail(string message);
      error_count++;
      if (error_count == 1)
        first_error = message;
      if (error_count <= error_limit)
        $display("ERROR at %s (cycle %0d): %s", now(), cycle, message);
      if (error_count == 5 * error_limit)
        finish();
    endfunction

    function automatic void note(string message);
      $display("[%s] %s: %s", now(), test_name, message);
    endfunction

    function automatic void finish();
      note($sformatf("the longest APB access had %0d wait states", longest_wait));
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("first error: %s", first_error);
        $display("BENCH FAIL %0d errors", error_count);
      end
      $finish;
    endfunction

    function automatic void report_missing();
      int shown;
      shown = 0;
      for (int e = 0; e < ENTRIES; e++)
        if (expect_index[e] >= 0 && shown < 8) begin
          shown++;
          $display("  %s: %0d of %0d lines arrived", entry_name(e), received[e], entry_total[e]);
        end
      $display("  source at beat %0d of %0d (limit %0d), %0d blocks accepted, s_axis_tready %0d, pm_ack %0d",
               axis_position, beat_count, axis_limit, blocks_accepted, s_axis_tready, pm_ack);
    endfunction

    function automatic void give_up(string message);
      fail(message);
      report_missing();
      finish();
    endfunction

  endclass

  Verdict verdict;

  function automatic void fail(string message);
    verdict.fail(message);
  endfunction

  function automatic void note(string message);
    verdict.note(message);
  endfunction

  function automatic void finish_run();
    verdict.finish();
  endfunction

  // End the run at the first wait that makes no progress, so a hung design fails within a few microseconds
  localparam int IDLE_LIMIT = 4000;

  function automatic void give_up(string message);
    verdict.give_up(message);
  endfunction

  // Draw from one xorshift generator, so a seed repeats a run exactly
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Case files

  string case_name = "";
  string case_root = "tests/cases";
  logic [INPUT_BITS-1:0] input_mem [0:MAX_BEATS];
  logic [LINE_BITS-1:0] line_mem [0:MAX_LINES];
  logic [STATUS_BITS-1:0] status_mem [0:MAX_STATUS];
  logic [31:0] schema_mem [0:512];
  logic [31:0] sync_mem [0:4];
  logic [31:0] slots_mem [0:1];
  logic [63:0] meta_mem [0:8];
  logic [31:0] phase_mem [0:3];
  logic [31:0] rate_mem [0:MAX_STATUS];
  logic [31:0] next_schema_mem [0:512];
  logic [63:0] next_meta_mem [0:8];

  int beat_count = 0;
  int line_count = 0;
  int status_count = 0;
  int block_count = 0;
  int field_count = 0;
  int case_page = 0;
  logic [31:0] used_slots = '0;
  int phase1_beats = 0;
  int phase1_blocks = 0;
  int phase1_fields = 0;

  int block_first_beat [0:MAX_STATUS];
  int block_status [0:MAX_STATUS];
  bit block_lost [0:MAX_STATUS];
  logic [383:0] status_counts [0:MAX_STATUS];
  int line_next [0:MAX_LINES];
  int status_next [0:MAX_STATUS];
  int entry_first [ENTRIES];
  int entry_total [ENTRIES];

  function automatic int line_lane(int index);
    return int'(line_mem[index][557:556]);
  endfunction

  function automatic int line_slot(int index);
    return int'(line_mem[index][555:551]);
  endfunction

  function automatic int line_bytes(int index);
    return int'(line_mem[index][550:544]);
  endfunction

  function automatic int line_block(int index);
    return int'(line_mem[index][543:512]);
  endfunction

  function automatic int status_lane(int index);
    return int'(status_mem[index][145:144]);
  endfunction

  function automatic int status_block(int index);
    return int'(status_mem[index][31:0]);
  endfunction

  int block_offset = 0;

  // ---------------------------------------------------------------------------
  // Write stream sink and scoreboard

  // input stream state
  bit axis_enable = 1'b0;
  int axis_position = 1;
  int axis_limit = 0;
  int axis_gap_percent = 0;
  int beats_accepted = 0;
  int blocks_started = 0;
  int blocks_accepted = 0;
  bit in_packet = 1'b0;
  longint first_accept_cycle = -1;
  longint last_progress_cycle = 0;
  real block_start_ns [0:MAX_STATUS];
  longint block_start_cycle [0:MAX_STATUS];
  bit axis_one_block = 1'b0;

  int wr_stall_percent = 0;
  bit wr_hold = 1'b0;
  bit first_half_held = 1'b0;
  logic [47:0] first_half_addr;
  logic [255:0] first_half_data;
  logic [31:0] first_half_strb;
  bit stall_pending = 1'b0;
  logic [47:0] stalled_addr;
  logic [255:0] stalled_data;
  logic [31:0] stalled_strb;
  logic stalled_last;

  int expect_index [ENTRIES];
  int received [ENTRIES];
  int lane_lines [4];
  longint lane_status_block [4];
  int lines_received = 0;
  int statuses_received = 0;
  int lost_lines = 0;
  int lost_statuses = 0;
  int phase1_statuses = 0;
  longint phase1_done_cycle = -1;
  longint last_status_cycle = -1;
  longint first_error_status_cycle = -1;
  logic [3:0] error_lanes = '0;
  longint line_cycle [0:MAX_LINES];
  longint status_cycle [0:MAX_STATUS];
  longint lane_write_cycle [4];
  longint any_write_cycle = 0;
  longint last_write_cycle = 0;
  longint wr_beat_count = 0;
  logic [41:0] line_unit [0:MAX_LINES];

  // a held line, and the lines of its lane that were sent after it and must leave wr_* after it
  int order_line = -1;
  bit order_line_left = 1'b0;
  bit follows_order_line [0:MAX_LINES];

  // descriptor versions written by the bench
  logic [41:0] version_unit [ENTRIES][MAX_VERSIONS];
  int version_left [ENTRIES][MAX_VERSIONS];
  int versions [ENTRIES];
  int current_version [ENTRIES];
  int used_lines [ENTRIES];
  logic [41:0] last_unit [ENTRIES];
  bit has_last [ENTRIES];

  function automatic string entry_name(int e);
    if (e >= COLUMN_ENTRIES)
      return $sformatf("status descriptor of lane %0d", e - COLUMN_ENTRIES);
    return $sformatf("lane %0d slot %0d", e / 32, e % 32);
  endfunction

  function automatic void scoreboard_restart();
    for (int e = 0; e < ENTRIES; e++) begin
      expect_index[e] = entry_first[e];
      received[e] = 0;
      has_last[e] = 1'b0;
      used_lines[e] = 0;
      current_version[e] = versions[e];
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_lines[lane] = 0;
      lane_status_block[lane] = -1;
      lane_write_cycle[lane] = cycle;
    end
    lines_received = 0;
    statuses_received = 0;
    lost_lines = 0;
    lost_statuses = 0;
    phase1_statuses = 0;
    phase1_done_cycle = -1;
    first_error_status_cycle = -1;
    error_lanes = '0;
  endfunction

  // Line k of a buffer goes to NEXT + k. After a rewrite the next line may
  // still take the old NEXT + k (it read the entry first), else the new NEXT.
  function automatic void check_address(int e, logic [41:0] unit);
    int found;
    int cur;
    cur = current_version[e];
    if (has_last[e] && cur < versions[e] && unit == last_unit[e] + 42'd1) begin
      if (used_lines[e] >= version_left[e][cur])
        fail($sformatf("%s: line at %h written past LEFT (%0d lines given)", entry_name(e), unit,
                       version_left[e][cur]));
      used_lines[e]++;
      last_unit[e] = unit;
      return;
    end
    found = -1;
    for (int v = (has_last[e] ? cur + 1 : cur); v < versions[e] && found < 0; v++)
      if (version_unit[e][v] == unit)
        found = v;
    if (found < 0) begin
      fail($sformatf("%s: line at unit %h, expected %s", entry_name(e), unit,
                     has_last[e] ? $sformatf("%h (NEXT + k) or a newly written NEXT", last_unit[e] + 42'd1)
                     : (cur < versions[e] ? $sformatf("%h (NEXT)", version_unit[e][cur])
                        : "no line (no descriptor given)")));
      return;
    end
    if (version_left[e][found] == 0)
      fail($sformatf("%s: line written to a descriptor with LEFT = 0", entry_name(e)));
    current_version[e] = found;
    used_lines[e] = 1;
    last_unit[e] = unit;
    has_last[e] = 1'b1;
  endfunction

  function automatic void check_column_line(int e, logic [511:0] data, logic [63:0] strobes, int beats);
    int index;
    int lane;
    logic [63:0] expected_strobes;
    logic [511:0] mask;
    logic [511:0] expected;
    lane = e / 32;
    index = expect_index[e];
    lines_received++;
    if (index < 0) begin
      fail($sformatf("%s: line %0d, but the case has %0d", entry_name(e), received[e] + 1, entry_total[e]));
      received[e]++;
      return;
    end
    expected_strobes = line_strobes(line_bytes(index));
    mask = strobe_bits(expected_strobes);
    expected = line_mem[index][511:0];
    if (beats != (line_bytes(index) <= 32 ? 1 : 2))
      fail($sformatf("%s line %0d (block %0d): %0d bytes in %0d beats, expected %0d", entry_name(e), received[e],
                     line_block(index), line_bytes(index), beats, line_bytes(index) <= 32 ? 1 : 2));
    if (strobes != expected_strobes)
      fail($sformatf("%s line %0d (block %0d): strobes %h, expected %h (%0d bytes)", entry_name(e), received[e],
                     line_block(index), strobes, expected_strobes, line_bytes(index)));
    if ((data & mask) != (expected & mask)) begin
      int first;
      first = -1;
      for (int i = 63; i >= 0; i--)
        if (expected_strobes[i] && data[8*i +: 8] != expected[8*i +: 8])
          first = i;
      fail($sformatf("%s line %0d (block %0d): byte %0d is %h, expected %h", entry_name(e), received[e],
                     line_block(index), first, data[8*first +: 8], expected[8*first +: 8]));
    end
    if (longint'(line_block(index)) <= lane_status_block[lane])
      fail($sformatf("%s: line of block %0d after the status line of block %0d", entry_name(e),
                     line_block(index), lane_status_block[lane]));
    if (index == order_line)
      order_line_left = 1'b1;
    else if (order_line >= 0 && follows_order_line[index] && !order_line_left)
      fail($sformatf("%s line %0d (block %0d) left ahead of the held line of lane %0d slot %0d, sent before it",
                     entry_name(e), received[e], line_block(index), line_lane(order_line), line_slot(order_line)));
    line_cycle[index] = cycle;
    expect_index[e] = line_next[index];
    received[e]++;
    lane_lines[lane]++;
  endfunction

  function automatic void check_status_line(int e, logic [511:0] data, logic [63:0] strobes, int beats);
    int index;
    int lane;
    int lines_before;
    logic [127:0] status;
    logic [383:0] counts;
    lane = e - COLUMN_ENTRIES;
    index = expect_index[e];
    statuses_received++;
    last_status_cycle = cycle;
    if (index < 0) begin
      fail($sformatf("%s: status line %0d, but the case has %0d", entry_name(e), received[e] + 1,
                     entry_total[e]));
      received[e]++;
      return;
    end
    status = status_mem[index][127:0];
    counts = status_counts[index];
    lines_before = int'(status_mem[index][143:128]);
    if (beats != 2)
      fail($sformatf("lane %0d status of block %0d in %0d beats, expected 2", lane, status[31:0], beats));
    if (strobes != '1)
      fail($sformatf("lane %0d status of block %0d: strobes %h, expected all set", lane, status[31:0], strobes));
    if (data[127:0] != status)
      fail($sformatf("lane %0d status: got %h, expected %h (block %0d)", lane, data[127:0], status,
                     status[31:0]));
    if (data[511:128] != counts) begin
      int slot;
      slot = 0;
      for (int s = 31; s >= 0; s--)
        if (data[128 + 12 * s +: 12] != counts[12 * s +: 12])
          slot = s;
      fail($sformatf("lane %0d status of block %0d: line count of slot %0d is %0d, expected %0d", lane,
                     status[31:0], slot, data[128 + 12 * slot +: 12], counts[12 * slot +: 12]));
    end
    if (lane_lines[lane] < lines_before)
      fail($sformatf("lane %0d status of block %0d after %0d of its lines, expected %0d first", lane,
                     status[31:0], lane_lines[lane], lines_before));
    if (status[103:96] != 0) begin
      error_lanes[lane] = 1'b1;
      if (first_error_status_cycle < 0)
        first_error_status_cycle = cycle;
    end
    lane_status_block[lane] = longint'(status[31:0]);
    status_cycle[index] = cycle;
    if (status[31:0] < 32'(phase1_blocks)) begin
      phase1_statuses++;
      if (phase1_statuses == phase1_blocks)
        phase1_done_cycle = cycle;
    end
    expect_index[e] = status_next[index];
    received[e]++;
  endfunction

  // After pm_pgood fell, every accepted block without its status line is lost: its lines that did not
  // leave are struck from the expected stream and count as written for lines_before. Returns the lost blocks.
  function automatic int drop_lost_blocks(int accepted);
    int lost;
    lost = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int e;
      e = COLUMN_ENTRIES + lane;
      while (expect_index[e] >= 0 && status_block(expect_index[e]) < accepted + block_offset) begin
        block_lost[status_block(expect_index[e]) - block_offset] = 1'b1;
        expect_index[e] = status_next[expect_index[e]];
        received[e]++;
        lost_statuses++;
        lost++;
      end
    end
    for (int e = 0; e < COLUMN_ENTRIES; e++)
      while (expect_index[e] >= 0 && block_lost[line_block(expect_index[e]) - block_offset]) begin
        expect_index[e] = line_next[expect_index[e]];
        received[e]++;
        lane_lines[e / 32]++;
        lost_lines++;
      end
    return lost;
  endfunction

  // Starvation at the ports: a lane with an accepted block still open must write within this many cycles
  // whenever another lane writes
  localparam int STARVE_CYCLES = 4000;
  bit starve_check = 1'b1;

  function automatic int lane_blocks_accepted(int lane);
    int first;
    first = ((lane - block_offset) % 4 + 4) % 4;
    if (blocks_accepted <= first)
      return 0;
    return (blocks_accepted - 1 - first) / 4 + 1;
  endfunction

  function automatic void check_starvation();
    for (int lane = 0; lane < 4; lane++)
      if (received[COLUMN_ENTRIES + lane] < lane_blocks_accepted(lane)
          && cycle - lane_write_cycle[lane] > longint'(STARVE_CYCLES)
          && cycle - any_write_cycle < longint'(STARVE_CYCLES / 4)) begin
        fail($sformatf("lane %0d writes nothing for %0d cycles with a block open while other lanes write", lane,
                       STARVE_CYCLES));
        lane_write_cycle[lane] = cycle;
      end
  endfunction

  function automatic void take_line(logic [47:0] address, logic [511:0] data, logic [63:0] strobes, int beats);
    logic [41:0] unit;
    int e;
    unit = address[47:6];
    last_progress_cycle = cycle;
    if (unit[41:32] >= 10'(MAX_VERSIONS) || int'(unit[31:24]) >= ENTRIES) begin
      fail($sformatf("line written to %h, outside every buffer the bench gave", address));
      lines_received++;
      return;
    end
    e = int'(unit[31:24]);
    any_write_cycle = cycle;
    lane_write_cycle[e >= COLUMN_ENTRIES ? e - COLUMN_ENTRIES : e / 32] = cycle;
    check_address(e, unit);
    if (e < COLUMN_ENTRIES && expect_index[e] >= 0)
      line_unit[expect_index[e]] = unit;
    if (e >= COLUMN_ENTRIES)
      check_status_line(e, data, strobes, beats);
    else
      check_column_line(e, data, strobes, beats);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_half_held = 1'b0;
      stall_pending = 1'b0;
    end else begin
      if (stall_pending && !(wr_valid && wr_addr == stalled_addr && wr_data == stalled_data
                             && wr_strb == stalled_strb && wr_last == stalled_last))
        fail("wr_* changed while wr_ready was 0");
      stall_pending = wr_valid && !wr_ready;
      stalled_addr = wr_addr;
      stalled_data = wr_data;
      stalled_strb = wr_strb;
      stalled_last = wr_last;
      if (wr_valid && wr_ready) begin
        last_write_cycle = cycle;
        wr_beat_count++;

        // a line of at most 32 bytes is its first beat alone, with wr_last
        if (!first_half_held) begin
          if (wr_addr[5:0] != 6'd0)
            fail($sformatf("first beat of a line at %h, not 64-byte aligned", wr_addr));
          else if (wr_last)
            take_line(wr_addr, {256'b0, wr_data}, {32'b0, wr_strb}, 1);
          else begin
            first_half_held = 1'b1;
            first_half_addr = wr_addr;
            first_half_data = wr_data;
            first_half_strb = wr_strb;
          end
        end else begin
          first_half_held = 1'b0;
          if (!wr_last || wr_addr != first_half_addr + 48'd32)
            fail($sformatf("second beat at %h (wr_last %0d) after a first beat at %h", wr_addr, wr_last,
                           first_half_addr));
          else
            take_line(first_half_addr, {wr_data, first_half_data}, {wr_strb, first_half_strb}, 2);
        end
      end
    end
    if (starve_check && core_rst_n && cycle % 64 == 0)
      check_starvation();
    wr_ready <= !chance(wr_stall_percent) && !wr_hold;
  end

  // ---------------------------------------------------------------------------
  // Input stream source

  real last_accept_ns = 0.0;
  longint last_accept_cycle = 0;

  always @(posedge core_clk) begin
    int position;
    position = axis_position;
    if (!core_rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (first_accept_cycle < 0)
          first_accept_cycle = cycle;
        last_accept_ns = $realtime;
        last_accept_cycle = cycle;
        last_progress_cycle = cycle;
        if (!in_packet) begin
          if (received[COLUMN_ENTRIES + (blocks_started + block_offset) % 4]
              >= lane_blocks_accepted((blocks_started + block_offset) % 4))
            lane_write_cycle[(blocks_started + block_offset) % 4] = cycle;
          if (blocks_started <= MAX_STATUS) begin
            block_start_ns[blocks_started] = $realtime;
            block_start_cycle[blocks_started] = cycle;
          end
          blocks_started++;
        end
        in_packet = !s_axis_tlast;
        if (s_axis_tlast)
          blocks_accepted++;
        beats_accepted++;
        position++;
        axis_position = position;
      end
      if (s_axis_tvalid && !s_axis_tready) begin
        s_axis_tvalid <= 1'b1;
      end else if (axis_enable && position <= axis_limit && !chance(axis_gap_percent)
                   && !(axis_one_block && !in_packet && statuses_received < blocks_accepted)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= input_mem[position][255:0];
        s_axis_tkeep <= input_mem[position][287:256];
        s_axis_tlast <= input_mem[position][288];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // Restart the source at beat 1 of the loaded case; the caller holds core reset or the source is idle
  function automatic void source_restart();
    axis_position = 1;
    beats_accepted = 0;
    blocks_started = 0;
    blocks_accepted = 0;
    in_packet = 1'b0;
    first_accept_cycle = -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Port rules around resets and power

  bit reset_applied = 1'b0;
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  bit irq_allowed = 1'b0;
  bit pgood_input_window = 1'b0;
  bit pgood_write_window = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
    // the registered outputs take their reset value at the first edge in reset
    if (reset_applied && !core_rst_n && core_reset_edges >= 2) begin
      if (s_axis_tready)
        fail("s_axis_tready is 1 in core reset");
      if (wr_valid)
        fail("wr_valid is 1 in core reset");
      if (!pm_ack)
        fail("pm_ack is 0 in core reset");
    end
    if (reset_applied && core_rst_n && pm_ack && s_axis_tready && !pgood_input_window)
      fail("pm_ack is 1 with s_axis_tready 1 and no packet left to drop");
    if (reset_applied && core_rst_n && pm_ack && wr_valid && !pgood_write_window)
      fail("pm_ack is 1 with wr_valid 1 and no line left in the top");
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_reset_edges <= apb_reset_edges + 1;
    else
      apb_reset_edges <= 0;
    if (reset_applied && !apb_rst_n && apb_reset_edges >= 2) begin
      if (apb_pready || apb_pslverr)
        fail($sformatf("apb_pready %0d, apb_pslverr %0d in APB reset", apb_pready, apb_pslverr));
      if (irq)
        fail("irq is 1 in APB reset");
    end
    if (reset_applied && apb_rst_n && irq && !irq_allowed)
      fail("irq is 1 with no held line and no block error");
  end

  // ---------------------------------------------------------------------------
  // APB master

  // wait states allowed by the interface, and where the bench stops waiting
  localparam int APB_WAIT_STATES = 16;
  localparam int APB_GIVE_UP = 40;
  int last_access_cycles = 0;

  real apb_done_time = -1.0;
  bit apb_back_to_back = 1'b1;

  // The access tasks set these, and the pins follow them at each falling edge of apb_clk. The slave's outputs are
  // read at the same falling edge. Neither then races the slave's flops at the rising edge, whatever order the
  // simulator runs the class's code and the design's processes in.
  logic apb_psel_next = 1'b0;
  logic apb_penable_next = 1'b0;
  logic apb_pwrite_next = 1'b0;
  logic [11:0] apb_paddr_next = '0;
  logic [31:0] apb_pwdata_next = '0;
  logic apb_pready_seen = 1'b0;
  logic apb_pslverr_seen = 1'b0;
  logic [31:0] apb_prdata_seen = '0;

  always @(negedge apb_clk) begin
    apb_psel <= apb_psel_next;
    apb_penable <= apb_penable_next;
    apb_pwrite <= apb_pwrite_next;
    apb_paddr <= apb_paddr_next;
    apb_pwdata <= apb_pwdata_next;
    apb_pready_seen <= apb_pready;
    apb_pslverr_seen <= apb_pslverr;
    apb_prdata_seen <= apb_prdata;
  end

  // The access tasks live in one object, so that the compiled bench holds them once and not at every call.
  // With apb_back_to_back, an access that follows another at once keeps apb_psel high and starts its setup
  // phase in the cycle after the last one ended; otherwise one idle cycle comes between them.
  class ApbMaster;

    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit slave_error, output bit completed);
      int waited;
      if (!apb_back_to_back || $realtime != apb_done_time)
        @(posedge apb_clk);
      apb_psel_next = 1'b1;
      apb_penable_next = 1'b0;
      apb_pwrite_next = write;
      apb_paddr_next = address;
      apb_pwdata_next = write_data;
      @(posedge apb_clk);
      apb_penable_next = 1'b1;
      waited = 1;
      completed = 1'b0;
      read_data = '0;
      slave_error = 1'b0;
      forever begin
        @(posedge apb_clk);
        waited++;
        if (!apb_rst_n)
          break;
        if (apb_pready_seen) begin
          completed = 1'b1;
          read_data = apb_prdata_seen;
          slave_error = apb_pslverr_seen;
          break;
        end
        if (waited - 1 > APB_GIVE_UP)
          give_up($sformatf("APB %s of %03h gets no apb_pready in %0d cycles", write ? "write" : "read", address,
                            APB_GIVE_UP));
      end
      if (completed && waited - 2 > longest_wait)
        longest_wait = waited - 2;
      if (completed && waited - 2 > APB_WAIT_STATES)
        fail($sformatf("APB %s of %03h takes %0d wait states, more than %0d", write ? "write" : "read", address,
                       waited - 2, APB_WAIT_STATES));
      last_access_cycles = waited;
      apb_done_time = $realtime;
      apb_psel_next = 1'b0;
      apb_penable_next = 1'b0;
      if (completed && slave_error && !write && read_data != 0)
        fail($sformatf("read of %03h with apb_pslverr returns %h, not 0", address, read_data));
    endtask

    task automatic write(logic [11:0] address, logic [31:0] data);
      logic [31:0] ignored;
      bit slave_error;
      bit completed;
      access(1'b1, address, data, ignored, slave_error, completed);
      if (completed && slave_error)
        fail($sformatf("APB write of %h to %03h gets apb_pslverr", data, address));
    endtask

    task automatic read(logic [11:0] address, output logic [31:0] data);
      bit slave_error;
      bit completed;
      access(1'b0, address, '0, data, slave_error, completed);
      if (completed && slave_error)
        fail($sformatf("APB read of %03h gets apb_pslverr", address));
    endtask

    task automatic expect_value(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s: %03h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    endtask

    task automatic expect_error(bit write, logic [11:0] address, logic [31:0] data, string what);
      logic [31:0] read_data;
      bit slave_error;
      bit completed;
      access(write, address, data, read_data, slave_error, completed);
      if (completed && !slave_error)
        fail($sformatf("%s: %s of %03h completes without apb_pslverr", what, write ? "write" : "read", address));
    endtask

  endclass

  ApbMaster apb_master;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error, output bit completed);
    apb_master.access(write, address, write_data, read_data, slave_error, completed);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_master.write(address, data);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_master.read(address, data);
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    apb_master.expect_value(address, expected, mask, what);
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address, logic [31:0] data, string what);
    apb_master.expect_error(write, address, data, what);
  endtask

  // ---------------------------------------------------------------------------
  // Test steps

  // The steps and tests live in one object, so that the compiled bench holds every step once and not at
  // each call
  class Tests;

    // A case that follows another without a core reset gets its blocks renumbered: block n becomes n + offset
    // and goes to lane (n + offset) mod 4.
    task automatic load_case(string name, bit with_phase, int offset);
      string folder;
      folder = {case_root, "/", name, "/"};
      case_name = name;

      // read the files; one that is missing leaves its count word at all ones
      input_mem[0] = '1;
      line_mem[0] = '1;
      status_mem[0] = '1;
      schema_mem[0] = '1;
      sync_mem[0] = '1;
      slots_mem[0] = '1;
      meta_mem[0] = '1;
      rate_mem[0] = '1;
      phase_mem[0] = '1;
      $readmemh({folder, "input.hex"}, input_mem);
      $readmemh({folder, "lines.hex"}, line_mem);
      $readmemh({folder, "status.hex"}, status_mem);
      $readmemh({folder, "schema.hex"}, schema_mem);
      $readmemh({folder, "sync.hex"}, sync_mem);
      $readmemh({folder, "slots.hex"}, slots_mem);
      $readmemh({folder, "meta.hex"}, meta_mem);
      $readmemh({folder, "rate.hex"}, rate_mem);
      if (with_phase)
        $readmemh({folder, "phase.hex"}, phase_mem);

      beat_count = int'(input_mem[0]);
      line_count = int'(line_mem[0]);
      status_count = int'(status_mem[0]);
      used_slots = slots_mem[1];
      block_offset = offset;
      block_count = int'(meta_mem[1]);
      field_count = int'(meta_mem[3]);
      case_page = int'(meta_mem[8][0]);

      // check the counts against the arrays and the meta file
      if (&input_mem[0] || &line_mem[0] || &status_mem[0] || &schema_mem[0] || &sync_mem[0] || &slots_mem[0]
          || &meta_mem[0] || &rate_mem[0] || (with_phase && &phase_mem[0]))
        give_up($sformatf("case %s: a case file is missing", name));
      if (beat_count > MAX_BEATS || line_count > MAX_LINES || status_count > MAX_STATUS)
        fail($sformatf("case %s is larger than the bench's arrays", name));
      if (schema_mem[0] != 512 || sync_mem[0] != 4 || slots_mem[0] != 1 || meta_mem[0] != 8)
        fail($sformatf("case %s: a file has an unexpected entry count", name));
      if (meta_mem[4] != 64'(line_count) || meta_mem[5] != 64'(status_count) || meta_mem[6] != 64'(beat_count))
        fail($sformatf("case %s: meta.hex disagrees with the files (lines %0d, status %0d, beats %0d)",
                       name, line_count, status_count, beat_count));
      if (rate_mem[0] != 32'(block_count))
        fail($sformatf("case %s: rate.hex has %0d entries for %0d blocks", name, rate_mem[0], block_count));
      if (with_phase) begin
        phase1_beats = int'(phase_mem[1]);
        phase1_blocks = int'(phase_mem[2]);
        phase1_fields = int'(phase_mem[3]);
      end
      index_case(name);
    endtask

    // Renumber the loaded case's blocks by block_offset, chain its lines by lane and slot, and find where each
    // block starts
    task automatic index_case(string name);
      int tail [ENTRIES];
      int offset;
      offset = block_offset;

      // count each block's lines by slot for its status line, modulo 4096
      for (int b = 0; b <= MAX_STATUS; b++) begin
        block_status[b] = -1;
        block_lost[b] = 1'b0;
      end
      for (int i = 1; i <= status_count; i++) begin
        status_counts[i] = '0;
        if (status_block(i) < 0 || status_block(i) >= block_count)
          fail($sformatf("case %s: status line %0d is of block %0d", name, i, status_block(i)));
        else
          block_status[status_block(i)] = i;
      end
      for (int i = 1; i <= line_count; i++) begin
        int b;
        int index;
        int slot;
        b = line_block(i);
        slot = line_slot(i);
        if (b < 0 || b >= block_count || block_status[b] < 0) begin
          fail($sformatf("case %s: line %0d is of block %0d, which has no status line", name, i, b));
        end else begin
          index = block_status[b];
          status_counts[index][12 * slot +: 12] = status_counts[index][12 * slot +: 12] + 12'd1;
        end
      end

      // renumber blocks and lanes
      if (offset != 0) begin
        for (int i = 1; i <= line_count; i++) begin
          line_mem[i][557:556] = 2'(line_lane(i) + offset);
          line_mem[i][543:512] = 32'(line_block(i) + offset);
        end
        for (int i = 1; i <= status_count; i++) begin
          logic [1:0] lane;
          lane = 2'(status_lane(i) + offset);
          status_mem[i][145:144] = lane;
          status_mem[i][105:104] = lane;
          status_mem[i][31:0] = 32'(status_block(i) + offset);
        end
      end

      // chain the lines of each lane and slot
      for (int e = 0; e < ENTRIES; e++) begin
        entry_first[e] = -1;
        entry_total[e] = 0;
        tail[e] = -1;
      end
      for (int i = 1; i <= line_count; i++) begin
        int e;
        e = line_lane(i) * 32 + line_slot(i);
        line_next[i] = -1;
        if (tail[e] < 0)
          entry_first[e] = i;
        else
          line_next[tail[e]] = i;
        tail[e] = i;
        entry_total[e]++;
        if (!used_slots[line_slot(i)])
          fail($sformatf("case %s: line %0d uses slot %0d, which slots.hex leaves out", name, i, line_slot(i)));
        if (line_bytes(i) < 1 || line_bytes(i) > 64)
          fail($sformatf("case %s: line %0d has %0d bytes", name, i, line_bytes(i)));
      end
      for (int i = 1; i <= status_count; i++) begin
        int e;
        e = COLUMN_ENTRIES + status_lane(i);
        status_next[i] = -1;
        if (tail[e] < 0)
          entry_first[e] = i;
        else
          status_next[tail[e]] = i;
        tail[e] = i;
        entry_total[e]++;
      end

      // find where each block starts
      block_first_beat[0] = 1;
      for (int i = 1, b = 0; i <= beat_count; i++) begin
        if (input_mem[i][288]) begin
          b++;
          if (b <= MAX_STATUS)
            block_first_beat[b] = i + 1;
        end
        if (i == beat_count && b != block_count)
          fail($sformatf("case %s: %0d packets in input.hex, meta.hex says %0d", name, b, block_count));
      end
      if (status_count != block_count)
        fail($sformatf("case %s: %0d status lines for %0d blocks", name, status_count, block_count));

      note($sformatf("case %s: %0d blocks from block %0d, %0d beats, %0d lines, %0d fields, page %0d, slots %08h",
                     name, block_count, offset, beat_count, line_count, field_count, case_page, used_slots));
    endtask

    // Give an entry a new buffer; lines may use it once its high word is written
    function automatic logic [63:0] add_version(int e, int left);
      int v;
      v = versions[e];
      if (v >= MAX_VERSIONS) begin
        fail($sformatf("%s: the bench ran out of descriptor versions", entry_name(e)));
        v = MAX_VERSIONS - 1;
      end else begin
        versions[e] = v + 1;
      end
      version_unit[e][v] = version_start(e, v);
      version_left[e][v] = left;
      return descriptor(version_start(e, v), 22'(left));
    endfunction

    task automatic entry_write(int e, logic [63:0] value);
      apb_write(entry_address(e), value[31:0]);
      apb_write(entry_address(e) + 12'd4, value[63:32]);
    endtask

    task automatic entry_read(int e, output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      apb_read(entry_address(e), low);
      apb_read(entry_address(e) + 12'd4, high);
      value = {high, low};
    endtask

    // Read STATE until the masked bits match
    task automatic wait_state(logic [31:0] mask, logic [31:0] value, int tries, string what);
      logic [31:0] state;
      for (int i = 0; i < tries; i++) begin
        apb_read(REG_STATE, state);
        if ((state & mask) == (value & mask))
          return;
      end
      give_up($sformatf("%s: STATE stays %h, waiting for %h under mask %h", what, state, value, mask));
    endtask

    task automatic wait_pm_ack(logic level, int limit, string what);
      for (int i = 0; i < limit; i++) begin
        if (pm_ack == level)
          return;
        @(posedge core_clk);
      end
      give_up($sformatf("%s: pm_ack stays %0d after %0d cycles", what, !level, limit));
    endtask

    task automatic wait_core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_apb_cycles(int count);
      repeat (count) @(posedge apb_clk);
    endtask

    // ---------------------------------------------------------------------------
    // Configuration

    logic [31:0] irq_enable_value = 32'hFFF;

    function automatic bit entry_used(int e);
      if (e >= COLUMN_ENTRIES)
        return 1'b1;
      return used_slots[e % 32];
    endfunction

    int active_page = 0;

    // Write page `source` of the case's schema file to page `page` of the master schema store. The words
    // past the program's last nonzero instruction stay unwritten, except the one after it, which the lane
    // may fetch ahead.
    task automatic write_schema_page(int source, int page, bit next_case = 1'b0);
      int words;
      logic [31:0] program_words [256];
      for (int i = 0; i < 256; i++)
        program_words[i] = next_case ? next_schema_mem[1 + 256 * source + i] : schema_mem[1 + 256 * source + i];
      words = 1;
      for (int i = 0; i < 256; i++)
        if (program_words[i] != 0)
          words = i / 2 + 2;
      if (words > 128)
        words = 128;
      for (int i = 0; i < words; i++) begin
        apb_write(REG_SCHEMA + 12'(8 * (128 * page + i)), program_words[2 * i]);
        apb_write(REG_SCHEMA + 12'(8 * (128 * page + i)) + 12'd4, program_words[2 * i + 1]);
      end
    endtask

    task automatic write_sync();
      for (int i = 0; i < 4; i++)
        apb_write(REG_SYNC0 + 12'(4 * i), sync_mem[1 + i]);
    endtask

    // Give every used entry a new buffer sized to the case, and optionally park the unused ones at LEFT = 0.
    // The unused entries share one low word: it is written once to the holding register, and each high word
    // then commits it with NEXT bits 41:32 all ones, an address the bench never gives out.
    task automatic write_descriptors(bit unused_too);
      for (int e = 0; e < ENTRIES; e++)
        if (entry_used(e))
          entry_write(e, add_version(e, entry_total[e]));
      if (unused_too) begin
        apb_write(entry_address(0), 32'h0);
        for (int e = 0; e < COLUMN_ENTRIES; e++)
          if (!entry_used(e))
            apb_write(entry_address(e) + 12'd4, 32'h3FF);
      end
    endtask

    task automatic enable_lanes(int page);
      apb_write(REG_IRQ_ENABLE, irq_enable_value);
      apb_write(REG_CTRL, CTRL_ENABLE | (page != 0 ? CTRL_PAGE : 32'h0));
      active_page = page;
      wait_state(32'h1F0, 32'h1F0, 60, "lanes up");
      wait_pm_ack(1'b0, 2000, "lanes up");
    endtask

    // Register checks that need no traffic
    task automatic check_registers();
      logic [31:0] data;
      apb_expect(REG_ID, ID_VALUE, '1, "ID");
      apb_expect_error(1'b1, REG_ID, 32'h0, "write to ID");
      apb_expect_error(1'b1, REG_STATE, 32'hFFFF_FFFF, "write to STATE");
      apb_expect_error(1'b1, REG_BLOCKS, 32'h1, "write to BLOCKS");
      apb_expect_error(1'b1, REG_HELD, 32'h1, "write to HELD");
      apb_expect_error(1'b0, 12'h02C, 32'h0, "read of an unlisted address");
      apb_expect_error(1'b0, 12'h060, 32'h0, "read of an unlisted address");
      apb_expect_error(1'b1, 12'h3FC, 32'h1, "write to an unlisted address");
      apb_back_to_back = 1'b0;
      apb_expect(REG_ID, ID_VALUE, '1, "ID after a write and an idle cycle");
      apb_back_to_back = 1'b1;
      apb_write(REG_IRQ_ENABLE, 32'hA5A);
      apb_expect(REG_IRQ_ENABLE, 32'hA5A, 32'hFFF, "IRQ_ENABLE");
      apb_write(REG_IRQ_ENABLE, 32'h0);
      apb_read(REG_BLOCKS, data);
      if (data != 0)
        fail($sformatf("BLOCKS reads %0d before any block", data));

      // one low word serves two high-word writes, and a high-word read returns the entry of the last low read
      apb_write(entry_address(126), 32'h1234_5678);
      apb_write(entry_address(126) + 12'd4, 32'h0000_00A1);
      apb_write(entry_address(127) + 12'd4, 32'h0000_00B2);
      apb_expect(entry_address(126), 32'h1234_5678, '1, "low word of entry 126 after one low-word write");
      apb_expect(entry_address(127), 32'h1234_5678, '1, "low word of entry 127 after a second high-word write");
      apb_expect(entry_address(126) + 12'd4, 32'h0000_00B2, '1, "high word after the low word of entry 127 was read");

      // every data bit of a schema word, both ways, in a word that no program reaches (instructions 252 and 253
      // of page 0); it is left at 0
      for (int i = 0; i < 2; i++) begin
        logic [31:0] pattern;
        pattern = i == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA;
        apb_write(REG_SCHEMA + 12'(8 * 126), pattern);
        apb_write(REG_SCHEMA + 12'(8 * 126) + 12'd4, ~pattern);
        apb_expect(REG_SCHEMA + 12'(8 * 126), pattern, '1, "low schema word after a write");
        apb_expect(REG_SCHEMA + 12'(8 * 126) + 12'd4, ~pattern, '1, "high schema word after a write");
      end
      apb_write(REG_SCHEMA + 12'(8 * 126), 32'h0);
      apb_write(REG_SCHEMA + 12'(8 * 126) + 12'd4, 32'h0);
    endtask

    // Program a case and bring the lanes up
    task automatic bring_up(int page, bit both_pages, bit full_descriptors);
      note("programming schema, sync and descriptors");
      if (both_pages) begin
        write_schema_page(0, 0);
        write_schema_page(1, 1);
      end else begin
        write_schema_page(page, page);
      end
      write_sync();
      scoreboard_restart();
      write_descriptors(full_descriptors);
      enable_lanes(page);
      note("lanes up");
    endtask

    // After a core reset: the registers are cleared, the SRAMs keep what they hold
    task automatic bring_up_again(int page);
      write_sync();
      scoreboard_restart();
      write_descriptors(1'b0);
      enable_lanes(page);
    endtask

    // ---------------------------------------------------------------------------
    // Traffic

    task automatic start_traffic(int limit, int gap_percent, int stall_percent);
      axis_gap_percent = gap_percent;
      wr_stall_percent = stall_percent;
      axis_limit = limit;
      axis_enable = 1'b1;
    endtask

    // Wait until the given counts of lines and status lines arrived, or traffic stops for too long
    task automatic wait_lines(int lines, int statuses, int idle_limit, string what);
      last_progress_cycle = cycle;
      while (lines_received < lines || statuses_received < statuses) begin
        @(posedge core_clk);
        if (cycle - last_progress_cycle > longint'(idle_limit))
          give_up($sformatf("%s: %0d of %0d lines and %0d of %0d status lines after %0d idle cycles", what,
                            lines_received, lines, statuses_received, statuses, idle_limit));
      end
    endtask

    task automatic wait_all(string what);
      wait_lines(line_count - lost_lines, status_count - lost_statuses, IDLE_LIMIT, what);
    endtask

    task automatic wait_blocks_started(int count);
      last_progress_cycle = cycle;
      while (blocks_started < count) begin
        @(posedge core_clk);
        if (cycle - last_progress_cycle > longint'(IDLE_LIMIT))
          give_up($sformatf("only %0d blocks started, waiting for %0d", blocks_started, count));
      end
    endtask

    task automatic wait_beats(int count);
      last_progress_cycle = cycle;
      while (beats_accepted < count) begin
        @(posedge core_clk);
        if (cycle - last_progress_cycle > longint'(IDLE_LIMIT))
          give_up($sformatf("only %0d beats accepted, waiting for %0d", beats_accepted, count));
      end
    endtask

    // Wait until every block accepted so far has its status line, or its loss is settled
    task automatic wait_accepted(string what);
      last_progress_cycle = cycle;
      while (statuses_received + lost_statuses < blocks_accepted) begin
        @(posedge core_clk);
        if (cycle - last_progress_cycle > longint'(IDLE_LIMIT))
          give_up($sformatf("%s: %0d status lines for %0d accepted blocks", what, statuses_received + lost_statuses,
                            blocks_accepted));
      end
    endtask

    // Check the end state of a case that ran without reset or held lines
    task automatic check_end(int blocks, logic [31:0] irq_status);
      logic [31:0] data;
      wait_core_cycles(100);
      if (lines_received != line_count - lost_lines || statuses_received != status_count - lost_statuses)
        fail($sformatf("%0d lines and %0d status lines, expected %0d and %0d", lines_received, statuses_received,
                       line_count - lost_lines, status_count - lost_statuses));
      apb_expect(REG_STATE, 32'h10F, 32'h50F, "STATE at the end");
      apb_read(REG_BLOCKS, data);
      if (data != 32'(blocks))
        fail($sformatf("BLOCKS reads %0d, expected %0d", data, blocks));
      apb_expect(REG_IRQ_STATUS, irq_status, 32'hFFF, "IRQ_STATUS at the end");
      apb_expect(REG_HELD, 32'h0, 32'h8080_8080, "HELD at the end");
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    // Pick a moment clear of both clocks' edges, so the pulse has no race with them
    task automatic wait_async_point(real length);
      real t;
      real apb_phase_start;
      real apb_phase_end;
      @(posedge core_clk);
      #(0.25);
      forever begin
        t = $realtime;
        apb_phase_start = t - 5.0 * $floor(t / 5.0);
        apb_phase_end = (t + length) - 5.0 * $floor((t + length) / 5.0);
        if (apb_phase_start > 0.05 && apb_phase_start < 4.95 && apb_phase_end > 0.05 && apb_phase_end < 4.95)
          break;
        #(0.2);
      end
    endtask

    task automatic pulse_reset(bit core, bit apb, real length);
      if (core)
        core_rst_n = 1'b0;
      if (apb)
        apb_rst_n = 1'b0;
      #(length);
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
    endtask

    // Hold both resets at power-on for longer than their minimum. The first access waits a few cycles, so
    // that only the reset runs test the first cycle after a reset.
    task automatic power_on_reset();
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      reset_applied = 1'b0;
      #(100.25);
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      reset_applied = 1'b1;
      wait_apb_cycles(4);
    endtask

    // Check what a core reset leaves: cleared registers, SRAM contents kept
    task automatic check_after_core_reset(int kept_entry);
      logic [63:0] value;
      logic [41:0] start;
      int left;
      int moved;
      int v;
      apb_expect(REG_CTRL, 32'h0, 32'h7, "CTRL after core reset");
      apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFF, "IRQ_STATUS after core reset");
      apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFF, "IRQ_ENABLE after core reset");
      apb_expect(REG_BLOCKS, 32'h0, '1, "BLOCKS after core reset");
      apb_expect(REG_STATE, 32'h400, 32'h500, "STATE after core reset");
      apb_expect(REG_HELD, 32'h0, '1, "HELD after core reset");
      for (int i = 0; i < 4; i++)
        apb_expect(REG_SYNC0 + 12'(4 * i), 32'h0, '1, "SYNC after core reset");
      apb_expect(REG_STATUS_DESC, 32'h0, '1, "STATUS_DESC 0 after core reset");

      // the schema store keeps its words (the first four, which every program writes)
      for (int w = 0; w < 4; w++)
        apb_expect(REG_SCHEMA + 12'(8 * (128 * case_page + w)), schema_mem[1 + 256 * case_page + 2 * w], '1,
                   "schema store after core reset");

      // the descriptor table keeps its entries, advanced by the lines written before the reset
      entry_read(kept_entry, value);
      v = versions[kept_entry] - 1;
      start = version_unit[kept_entry][v];
      left = version_left[kept_entry][v];
      moved = int'(value[41:0] - start);
      if (value[41:0] < start || moved > left || int'(value[63:42]) != left - moved || moved < received[kept_entry])
        fail($sformatf("%s after core reset reads %h, from %h with %0d lines, %0d of them seen",
                       entry_name(kept_entry), value, descriptor(start, 22'(left)), left, received[kept_entry]));
    endtask

    // ---------------------------------------------------------------------------
    // Tests

    // Run the next case behind the last one, without a core reset. Its program goes to the other page while
    // the last case runs, and the reload is written as soon as the last beat is accepted, so it must wait for
    // the blocks still in the lanes.
    task automatic chain_case(string name, int gap_percent, int stall_percent);
      int page;
      page = 1 - active_page;
      next_schema_mem[0] = '1;
      next_meta_mem[0] = '1;
      $readmemh({case_root, "/", name, "/schema.hex"}, next_schema_mem);
      $readmemh({case_root, "/", name, "/meta.hex"}, next_meta_mem);
      if (next_schema_mem[0] != 512 || next_meta_mem[0] != 8)
        give_up($sformatf("case %s: schema.hex or meta.hex is missing or has an unexpected entry count", name));
      write_schema_page(int'(next_meta_mem[8][0]), page, 1'b1);
      wait_beats(axis_limit);
      reload_page(page, 1'b0);
      wait_all(case_name);
      load_case(name, 1'b0, block_offset + block_count);
      scoreboard_restart();
      write_descriptors(1'b0);
      source_restart();
      start_traffic(beat_count, gap_percent, stall_percent);
    endtask

    // Encode `raw` as a varint of `length` bytes, padded with continuation bytes
    function automatic void put_varint(inout byte unsigned bytes [$], input longint unsigned raw, input int length);
      for (int i = 0; i < length; i++) begin
        byte unsigned value;
        value = i < 10 ? byte'((raw >> (7 * i)) & 64'h7F) : 8'h00;
        if (i < length - 1)
          value |= 8'h80;
        bytes.push_back(value);
      end
    endfunction

    function automatic int varint_length(longint unsigned raw);
      int length;
      length = 1;
      while (length < 10 && (raw >> (7 * length)) != 0)
        length++;
      return length;
    endfunction

    // Read a varint at `position`; returns its length, or 0 when it does not end within 10 bytes
    function automatic int get_varint(const ref byte unsigned bytes [$], input int position,
                                      output longint unsigned raw);
      raw = 0;
      for (int i = 0; i < 10 && position + i < bytes.size(); i++) begin
        raw |= longint'(bytes[position + i] & 8'h7F) << (7 * i);
        if (bytes[position + i] < 8'h80)
          return i + 1;
      end
      return 0;
    endfunction

    // Append one packet of bytes to input_mem from beat `position` on; returns the next free beat
    function automatic int put_packet(const ref byte unsigned bytes [$], input int position);
      for (int i = 0; i < bytes.size(); i += 32) begin
        logic [255:0] data;
        logic [31:0] keep;
        data = '0;
        keep = '0;
        for (int k = 0; k < 32 && i + k < bytes.size(); k++) begin
          data[8 * k +: 8] = bytes[i + k];
          keep[k] = 1'b1;
        end
        input_mem[position] = {i + 32 >= bytes.size(), keep, data};
        position++;
      end
      return position;
    endfunction

    // Send the blocks of the loaded case again, behind it, `passes` times. Each block gets its record count and
    // payload size as padded varints of other lengths (1 to 10 bytes), so that its payload starts at other
    // offsets of the first beats, and each pass moves every block to the next lane. Blocks with an error of
    // rtx_ingest are left out. Header-only blocks whose count or size is negative, above 2^31-1, longer than
    // 10 bytes or cut by the packet's end fill the gaps between passes and follow the last, each with a HEADER
    // status and no line.
    task automatic replay_case(int passes, int gap_percent, int stall_percent);
      byte unsigned bytes [$];
      byte unsigned packet [$];
      int packet_start [$];
      int payload_start [$];
      longint unsigned count_raw [$];
      longint unsigned size_raw [$];
      int kept [$];
      logic [LINE_BITS-1:0] old_lines [$];
      int old_line_block [$];
      logic [STATUS_BITS-1:0] old_status [$];
      longint unsigned header_count [$];
      int header_count_length [$];
      longint unsigned header_size [$];
      int header_size_length [$];
      int header_keep [$];
      int lane_total [4];
      int next_header;
      int beat;
      int line;
      int block;
      string name;
      wait_beats(axis_limit);
      wait_all(case_name);

      // take the packets, lines and status lines of the loaded case
      for (int b = 0; b < block_count; b++) begin
        int count_length;
        int size_length;
        int error;
        longint unsigned raw;
        packet_start.push_back(bytes.size());
        for (int i = block_first_beat[b]; i < block_first_beat[b + 1]; i++)
          for (int k = 0; k < 32; k++)
            if (input_mem[i][256 + k])
              bytes.push_back(input_mem[i][8 * k +: 8]);
        old_status.push_back(status_mem[block_status[b]]);
        error = int'(status_mem[block_status[b]][103:96]);
        count_length = get_varint(bytes, packet_start[b], raw);
        count_raw.push_back(raw);
        size_length = count_length > 0 ? get_varint(bytes, packet_start[b] + count_length, raw) : 0;
        size_raw.push_back(raw);
        payload_start.push_back(packet_start[b] + count_length + size_length);
        if (error < 16 && count_length > 0 && size_length > 0)
          kept.push_back(b);
      end
      packet_start.push_back(bytes.size());
      for (int i = 1; i <= line_count; i++) begin
        old_lines.push_back(line_mem[i]);
        old_line_block.push_back(line_block(i) - block_offset);
      end
      if (kept.size() == 0)
        give_up($sformatf("case %s has no block to replay", case_name));

      // header-only blocks that rtx_ingest must refuse
      for (int k = 32; k < 64; k++) begin
        header_count.push_back(longint'(1) << k);
        header_count_length.push_back(varint_length(longint'(1) << k));
        header_size.push_back(0);
        header_size_length.push_back(1);
        header_count.push_back(0);
        header_count_length.push_back(1);
        header_size.push_back(longint'(1) << k);
        header_size_length.push_back(varint_length(longint'(1) << k));
      end
      header_count.push_back(1);
      header_count_length.push_back(1);
      header_size.push_back(0);
      header_size_length.push_back(1);
      header_count.push_back(0);
      header_count_length.push_back(1);
      header_size.push_back(1);
      header_size_length.push_back(1);
      header_count.push_back(0);
      header_count_length.push_back(11);
      header_size.push_back(0);
      header_size_length.push_back(1);
      header_count.push_back(0);
      header_count_length.push_back(1);
      header_size.push_back(0);
      header_size_length.push_back(11);
      for (int i = 0; i < header_count.size(); i++)
        header_keep.push_back(0);

      // packets that end inside their count or size, with no marker
      for (int i = 0; i < 5; i++) begin
        header_count.push_back(0);
        header_count_length.push_back(i == 0 ? 2 : (i == 3 ? 10 : 1));
        header_size.push_back(0);
        header_size_length.push_back(i == 2 ? 2 : (i == 4 ? 10 : 1));
        header_keep.push_back(i < 2 ? 1 : (i == 2 ? 2 : 10));
      end

      // build the new case: pass p starts at a block number of p modulo 4
      for (int i = 0; i < 4; i++)
        lane_total[i] = 0;
      next_header = 0;
      beat = 1;
      line = 1;
      block = 0;
      for (int p = 0; p <= passes; p++) begin
        while (p < passes ? block % 4 != p % 4 : next_header < header_count.size()) begin
          logic [STATUS_BITS-1:0] status;
          if (next_header >= header_count.size())
            give_up("the replay ran out of header-only blocks");
          packet.delete();
          put_varint(packet, header_count[next_header], header_count_length[next_header]);
          put_varint(packet, header_size[next_header], header_size_length[next_header]);
          if (header_keep[next_header] > 0)
            while (packet.size() > header_keep[next_header])
              void'(packet.pop_back());
          else
            for (int i = 0; i < 4; i++)
              for (int k = 0; k < 4; k++)
                packet.push_back(sync_mem[1 + i][8 * k +: 8]);
          beat = put_packet(packet, beat);
          status = '0;
          status[31:0] = 32'(block);
          status[103:96] = 8'd16;
          status[105:104] = 2'(block);
          status[143:128] = 16'(lane_total[block % 4]);
          status[145:144] = 2'(block);
          status_mem[block + 1] = status;
          next_header++;
          block++;
        end
        if (p == passes)
          break;
        for (int k = 0; k < kept.size(); k++) begin
          int b;
          logic [STATUS_BITS-1:0] status;
          b = kept[k];
          packet.delete();
          put_varint(packet, count_raw[b], varint_length(count_raw[b]) > 1 + (3 * k + 7 * p) % 10
                                           ? varint_length(count_raw[b]) : 1 + (3 * k + 7 * p) % 10);
          put_varint(packet, size_raw[b], varint_length(size_raw[b]) > 1 + (7 * k + 3 * p + 5) % 10
                                          ? varint_length(size_raw[b]) : 1 + (7 * k + 3 * p + 5) % 10);
          for (int i = payload_start[b]; i < packet_start[b + 1]; i++)
            packet.push_back(bytes[i]);
          beat = put_packet(packet, beat);
          for (int i = 0; i < old_lines.size(); i++)
            if (old_line_block[i] == b) begin
              line_mem[line] = old_lines[i];
              line_mem[line][557:556] = 2'(block);
              line_mem[line][543:512] = 32'(block);
              lane_total[block % 4]++;
              line++;
            end
          status = old_status[b];
          status[31:0] = 32'(block);
          status[105:104] = 2'(block);
          status[143:128] = 16'(lane_total[block % 4]);
          status[145:144] = 2'(block);
          status_mem[block + 1] = status;
          block++;
        end
      end

      name = {case_name, " replayed"};
      block_offset = block_offset + block_count;
      beat_count = beat - 1;
      line_count = line - 1;
      status_count = block;
      block_count = block;
      case_name = name;
      index_case(name);
      if (block_count > MAX_STATUS || beat_count > MAX_BEATS || line_count > MAX_LINES)
        give_up("the replay is larger than the bench's arrays");
      note($sformatf("%0d blocks of the case in %0d passes, with %0d header-only blocks", kept.size(), passes,
                     header_count.size()));

      // send it behind the last case, on the same program
      scoreboard_restart();
      write_descriptors(1'b0);
      source_restart();
      start_traffic(beat_count, gap_percent, stall_percent);
    endtask

    // Load page `page` into the lanes with CTRL.RELOAD. With `twice`, RELOAD is written again at once, which
    // lands during the reload and must have no effect.
    task automatic reload_page(int page, bit twice);
      logic [31:0] control;
      logic [31:0] data;
      control = CTRL_ENABLE | (page != 0 ? CTRL_PAGE : 32'h0) | CTRL_RELOAD;
      apb_write(REG_CTRL, control);
      if (twice)
        apb_write(REG_CTRL, control);
      apb_read(REG_CTRL, data);
      if (!data[2])
        fail($sformatf("CTRL reads %h right after RELOAD was written, sooner than a reload can end", data));
      watch_reload("reload");
      if (twice)
        watch_no_reload(400, "RELOAD written during a reload");
      apb_expect(REG_CTRL, control & ~CTRL_RELOAD, 32'h7, "CTRL after the reload");
      active_page = page;
      note($sformatf("page %0d loaded", page));
    endtask

    // Poll STATE through a reload: the lanes lower reload done at the first schema beat and raise it after the
    // last. By the first beat every accepted block must have its status line.
    task automatic watch_reload(string what);
      logic [31:0] state;
      bit low;
      longint start;
      low = 1'b0;
      start = cycle;
      forever begin
        apb_read(REG_STATE, state);
        if (!low && state[7:4] != 4'hF) begin
          low = 1'b1;
          if (statuses_received + lost_statuses != blocks_accepted)
            fail($sformatf("%s began with %0d of %0d accepted blocks written", what, statuses_received + lost_statuses,
                           blocks_accepted));
        end
        if (low && state[7:4] == 4'hF)
          break;
        if (last_progress_cycle > start)
          start = last_progress_cycle;
        if (cycle - start > longint'(IDLE_LIMIT))
          give_up($sformatf("%s: STATE reads %h, reload done %s", what, state,
                            low ? "stays low" : "never falls"));
      end
    endtask

    // No reload follows for `cycles` core cycles
    task automatic watch_no_reload(int cycles, string what);
      logic [31:0] state;
      longint start;
      start = cycle;
      while (cycle - start < longint'(cycles)) begin
        apb_read(REG_STATE, state);
        if (state[7:4] != 4'hF) begin
          fail($sformatf("%s: a second reload follows (STATE %h)", what, state));
          return;
        end
      end
    endtask

    task automatic test_workload();
      real fields_per_cycle;
      longint cycles;
      longint busiest;
      int start_block;
      load_case("workload", 1'b1, 0);
      bring_up(case_page, 1'b1, 1'b1);

      // phase 1, int32 records at full rate
      note($sformatf("phase 1: %0d blocks, %0d fields", phase1_blocks, phase1_fields));
      start_traffic(phase1_beats, 0, 0);
      last_progress_cycle = cycle;
      while (phase1_done_cycle < 0 && cycle - last_progress_cycle < IDLE_LIMIT)
        @(posedge core_clk);
      if (phase1_done_cycle < 0)
        give_up($sformatf("phase 1: %0d of %0d status lines", phase1_statuses, phase1_blocks));
      cycles = phase1_done_cycle - first_accept_cycle + 1;
      fields_per_cycle = real'(phase1_fields) / real'(cycles);
      note($sformatf("phase 1 took %0d cycles from the first beat to the last status line", cycles));
      busiest = 0;
      for (int lane = 0; lane < 4; lane++) begin
        longint lane_cycles;
        lane_cycles = 0;
        for (int b = lane; b < phase1_blocks; b += 4)
          lane_cycles += longint'(rate_mem[b + 1]);
        if (lane_cycles > busiest)
          busiest = lane_cycles;
      end
      note($sformatf("the rate table allows %0.4f fields per cycle in phase 1 (busiest lane %0d cycles)",
                     real'(phase1_fields) / real'(busiest), busiest));
      $display("FIGURE fields_per_cycle %0.4f", fields_per_cycle);
      if (fields_per_cycle < 3.95)
        fail($sformatf("fields_per_cycle %0.4f is below 3.95", fields_per_cycle));

      // page switch once every lane is idle and the stream is drained
      wait_state(32'hF, 32'hF, 100, "lanes idle after phase 1");
      if (statuses_received != phase1_blocks)
        fail($sformatf("%0d status lines after phase 1, expected %0d", statuses_received, phase1_blocks));
      reload_page(1, 1'b1);

      // phase 2, mixed records; the power window starts once every lane has a block
      start_block = phase1_blocks + 4;
      start_traffic(beat_count, 0, 0);
      wait_all("mixed phase");
      $display("FIGURE power_start_ns %0d", $rtoi(block_start_ns[start_block]) + 1);
      $display("FIGURE power_end_ns %0d", $rtoi(last_accept_ns));
      check_end(block_offset + block_count, 32'h0);
    endtask

    task automatic test_mixed();
      load_case("mixed", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);
      start_traffic(beat_count, 30, 30);
      chain_case("edges", 30, 30);
      chain_case("deep", 30, 30);
      chain_case("nest", 30, 30);
      chain_case("wide", 30, 30);
      hold_until_full();
      wait_all("wide");
      check_end(block_offset + block_count, 32'h0);
    endtask

    // Strings go one block at a time, so each block's lane sets the pace of its lines
    task automatic test_strings();
      load_case("strings", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);
      axis_one_block = 1'b1;
      start_traffic(beat_count, 0, 0);
      wait_all("strings");
      check_string_rate();

      // the frames case behind it, one block at a time as well
      chain_case("frames", 0, 0);
      wait_all("frames");
      axis_one_block = 1'b0;
      check_record_rate();
      check_end(block_offset + block_count, 32'h0);
    endtask

    // The nullable case is write-path bound: every column line costs two descriptor port cycles, and with
    // four lanes at one field a cycle the port is busy in every cycle once the first line is full.
    task automatic test_nullable();
      longint cycles;
      longint least;
      longint first_written;
      longint last_written;
      load_case("nullable", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);
      start_traffic(beat_count, 0, 0);
      wait_all("nullable");
      cycles = last_status_cycle - first_accept_cycle + 1;
      least = least_cycles();
      first_written = line_cycle[1];
      last_written = line_cycle[1];
      for (int i = 2; i <= line_count; i++) begin
        if (line_cycle[i] < first_written)
          first_written = line_cycle[i];
        if (line_cycle[i] > last_written)
          last_written = line_cycle[i];
      end
      note($sformatf("%0d fields in %0d cycles; the column lines left wr_* from cycle %0d to %0d of the run, %0.3f cycles apart",
                     field_count, cycles, first_written - first_accept_cycle + 1, last_written - first_accept_cycle + 1,
                     real'(last_written - first_written) / real'(line_count - 1)));
      $display("FIGURE nullable_fields_per_cycle %0.4f", real'(field_count) / real'(cycles));
      if (real'(cycles) > 1.04 * real'(least) + 40.0)
        fail($sformatf("nullable records take %0d cycles, over 1.04 times the least of %0d plus 40", cycles, least));
      check_end(block_offset + block_count, 32'h0);
    endtask

    // Least cycles of the nullable case, from the first accepted beat to the last status line, by the rates
    // that the interface document and the plan give. Each term is a lower bound, and the largest is taken.
    function automatic longint least_cycles();
      longint lane_cycles [4];
      longint lane_start [4];
      longint lane_bound;
      longint first_line;
      longint link_beats;
      longint wr_beats;
      longint terms [6];
      string names [6];
      longint least;
      int records;

      // check the case shape that the first-line term rests on
      records = int'(meta_mem[2]);
      for (int b = 0; b < block_count; b++)
        if (status_mem[block_status[b]][63:32] != 32'd16)
          fail($sformatf("nullable block %0d holds %0d records, not 16, so its bound does not hold", b,
                         status_mem[block_status[b]][63:32]));
      if (records == 0 || field_count != 8 * records)
        fail($sformatf("the nullable case has %0d fields in %0d records, not 8 in each", field_count, records));

      // each lane starts when the packets ahead of its first block have passed the input, a beat a cycle
      for (int lane = 0; lane < 4; lane++) begin
        lane_cycles[lane] = 0;
        lane_start[lane] = -1;
      end
      for (int b = 0; b < block_count; b++) begin
        int lane;
        lane = (b + block_offset) % 4;
        lane_cycles[lane] += longint'(rate_mem[b + 1]);
        if (lane_start[lane] < 0)
          lane_start[lane] = longint'(block_first_beat[b] - 1);
      end
      lane_bound = 0;
      for (int lane = 0; lane < 4; lane++)
        if (lane_start[lane] >= 0 && lane_start[lane] + lane_cycles[lane] > lane_bound)
          lane_bound = lane_start[lane] + lane_cycles[lane];

      // 16 int32 values fill a line, so no column line is full before the last record of block 0 starts
      first_line = longint'(rate_mem[1]) - 8;

      // write path: a line takes a link beat for each 16 bytes and a wr_* beat for each 32, a status line one
      // link beat and two wr_* beats
      link_beats = longint'(status_count);
      wr_beats = 2 * longint'(status_count);
      for (int i = 1; i <= line_count; i++) begin
        link_beats += longint'((line_bytes(i) + 15) / 16);
        wr_beats += line_bytes(i) <= 32 ? 1 : 2;
      end

      names[0] = "input, a beat a cycle";
      terms[0] = longint'(beat_count);
      names[1] = "busiest lane by rate.hex, from its first block";
      terms[1] = lane_bound;
      names[2] = "merger, a grant a cycle";
      terms[2] = first_line + longint'(line_count + status_count);
      names[3] = "merger into staging, two link beats a cycle";
      terms[3] = first_line + (link_beats + 1) / 2;
      names[4] = "descriptor port, two cycles a column line";
      terms[4] = first_line + 2 * longint'(line_count);
      names[5] = "wr_*, a beat a cycle";
      terms[5] = first_line + wr_beats;
      least = 0;
      for (int i = 0; i < 6; i++) begin
        note($sformatf("least by %s: %0d cycles", names[i], terms[i]));
        if (terms[i] > least)
          least = terms[i];
      end
      note($sformatf("no column line is full before cycle %0d", first_line));
      return least;
    endfunction

    task automatic test_errors();
      load_case("errors", 1'b0, 0);
      irq_allowed = 1'b1;
      bring_up(case_page, 1'b0, 1'b1);
      start_traffic(beat_count, 10, 10);
      error_case_checks("errors");
      replay_case(4, 10, 10);
      error_case_checks("errors replayed");
      chain_case("faults", 10, 10);
      error_case_checks("faults");
      replay_case(4, 10, 10);
      error_case_checks("faults replayed");
      irq_allowed = 1'b0;
    endtask

    // Packets shorter than their header says, cut inside the payload or the marker, each behind a good block
    task automatic test_short();
      load_case("short", 1'b0, 0);
      irq_allowed = 1'b1;
      bring_up(case_page, 1'b0, 1'b1);
      start_traffic(beat_count, 10, 10);
      error_case_checks("short");
      irq_allowed = 1'b0;
    endtask

    // Blocks whose last field straddles a beat boundary into their last lane beat, each followed in its lane by a
    // block of one lane beat; the stream runs without gaps, so the lane holds that beat when the long block ends
    task automatic test_straddle();
      load_case("straddle", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);
      start_traffic(beat_count, 0, 0);
      wait_all("straddle");
      check_end(block_offset + block_count, 32'h0);
    endtask

    // irq follows the first block error; IRQ_STATUS holds each lane's error until cleared
    task automatic error_case_checks(string name);
      logic [31:0] data;
      logic [31:0] expected;
      last_progress_cycle = cycle;
      while (first_error_status_cycle < 0 && statuses_received < status_count
             && cycle - last_progress_cycle < IDLE_LIMIT)
        @(posedge core_clk);
      if (first_error_status_cycle >= 0) begin
        for (int i = 0; i < 8 && !irq; i++)
          @(posedge apb_clk);
        if (!irq)
          fail("irq stays 0 after a block error with its enable set");
      end
      wait_all(name);
      expected = {20'h0, error_lanes, 8'h0};
      note($sformatf("block errors on lanes %b", error_lanes));
      if (error_lanes == 4'h0)
        fail($sformatf("the %s case produced no status line with an error", name));
      check_end(block_offset + block_count, expected);

      // enables mask irq
      apb_write(REG_IRQ_ENABLE, 32'h0FF);
      wait_apb_cycles(4);
      if (irq)
        fail("irq stays 1 with the block error enables cleared");
      apb_write(REG_IRQ_ENABLE, 32'hFFF);
      wait_apb_cycles(4);
      if (!irq)
        fail("irq stays 0 with the block error enables set again");

      // clear one lane at a time
      for (int lane = 0; lane < 4; lane++)
        if (expected[8 + lane]) begin
          apb_write(REG_IRQ_STATUS, 32'h1 << (8 + lane));
          expected[8 + lane] = 1'b0;
          apb_read(REG_IRQ_STATUS, data);
          if (data[11:0] != expected[11:0])
            fail($sformatf("IRQ_STATUS reads %h after clearing bit %0d, expected %h", data, 8 + lane, expected));
        end
      wait_apb_cycles(4);
      if (irq)
        fail("irq stays 1 after IRQ_STATUS was cleared");
    endtask

    function automatic bit case_file_exists(string name, string file);
      int handle;
      handle = $fopen({case_root, "/", name, "/", file}, "r");
      if (handle == 0)
        return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    // Power down in mid-block and right after a block, and come up on a page whose first instruction differs
    // from the one the lanes held
    task automatic test_power();
      bit phases;
      int old_page;
      phases = case_file_exists("power", "phase.hex");
      load_case("power", phases, 0);
      if (phases) begin
        bring_up(case_page, 1'b1, 1'b1);

        // phase 1 on the case's page, then pm_req right after its last block
        start_traffic(phase1_beats, 10, 20);
        power_cycle_in_block(phase1_blocks / 2);
        wait_beats(phase1_beats);
        pm_req = 1'b1;
        note($sformatf("pm_req raised after block %0d", blocks_accepted - 1));
        power_down(phase1_blocks, 0);

        // the power-up reload loads page 1 for phase 2
        if (schema_mem[1] == schema_mem[257])
          fail("the power case's pages start with the same instruction");
        apb_write(REG_CTRL, CTRL_ENABLE | CTRL_PAGE);
        power_up();
        apb_expect(REG_CTRL, CTRL_ENABLE | CTRL_PAGE, 32'h7, "CTRL after the power-up reload");
        active_page = 1;
        start_traffic(beat_count, 10, 20);
        power_cycle_in_block(phase1_blocks + (block_count - phase1_blocks) / 2);
      end else begin
        // the lanes first load the other page, then power down and come up on the case's page
        old_page = 1 - case_page;
        bring_up(old_page, 1'b1, 1'b1);
        if (schema_mem[1 + 256 * case_page] == schema_mem[1 + 256 * old_page])
          fail("the power case's pages start with the same instruction");
        pm_req = 1'b1;
        power_down(0, 0);

        // a RELOAD written with the lanes down waits for the power-up
        apb_write(REG_CTRL, CTRL_ENABLE | (case_page != 0 ? CTRL_PAGE : 32'h0) | CTRL_RELOAD);
        wait_core_cycles(300);
        apb_expect(REG_CTRL, CTRL_ENABLE | (case_page != 0 ? CTRL_PAGE : 32'h0) | CTRL_RELOAD, 32'h7,
                   "CTRL with RELOAD written while the lanes are down");
        power_up();
        wait_reload_bit("RELOAD written while the lanes were down");
        active_page = case_page;

        start_traffic(beat_count, 10, 20);
        power_cycle_in_block(block_count / 4);
        pgood_fall_in_block(block_count / 2);
        pgood_fall_in_reload();

        // every block of the case leaves each of its slots partly written
        wait_beats(block_first_beat[(3 * block_count) / 4] - 1);
        pm_req = 1'b1;
        note($sformatf("pm_req raised after block %0d", blocks_accepted - 1));
        power_down(blocks_accepted, 1);
        power_up();
      end

      wait_all("power");
      check_end(block_offset + block_count, 32'h0);
    endtask

    // Raise pm_req while the first beats of a block (the first of four beats or more from `block` on) are
    // accepted; ingest stops after that block
    task automatic power_cycle_in_block(int block);
      bit long_block;
      for (int b = block; b < block_count - 1; b++)
        if (block_first_beat[b + 1] - block_first_beat[b] >= 4) begin
          block = b;
          break;
        end
      long_block = block_first_beat[block + 1] - block_first_beat[block] >= 4;
      wait_blocks_started(block + 1);
      pm_req = 1'b1;
      note($sformatf("pm_req raised with block %0d in progress", block));
      power_down(block + 1, long_block ? 0 : 1);
      power_up();
    endtask

    // The lanes finish every accepted block and drain it before pm_ack; then the rail goes off for a while
    task automatic power_down(int expected_blocks, int extra);
      int accepted;
      wait_pm_ack(1'b1, 8000, "power down");
      accepted = blocks_accepted;
      if (in_packet)
        fail($sformatf("pm_ack with block %0d accepted in part", blocks_started - 1));
      if (accepted < expected_blocks || accepted > expected_blocks + extra)
        fail($sformatf("ingest stopped after %0d blocks, expected %0d%s", accepted, expected_blocks,
                       extra != 0 ? " or one more" : ""));
      if (statuses_received + lost_statuses != accepted)
        fail($sformatf("pm_ack with %0d of the %0d accepted blocks written", statuses_received + lost_statuses,
                       accepted));
      for (int e = 0; e < COLUMN_ENTRIES; e++)
        if (expect_index[e] >= 0 && line_block(expect_index[e]) < accepted + block_offset)
          fail($sformatf("pm_ack before %s wrote its line of block %0d", entry_name(e),
                         line_block(expect_index[e])));
      apb_expect(REG_STATE, 32'h40F, 32'h50F, "STATE with the lanes down");
      note($sformatf("pm_ack after %0d blocks", accepted));

      pm_pgood = 1'b0;
      wait_core_cycles(300);
      if (blocks_accepted != accepted)
        fail("a block was accepted with the lanes down");
    endtask

    // Read CTRL until RELOAD reads 0
    task automatic wait_reload_bit(string what);
      logic [31:0] data;
      for (int i = 0; i < 60; i++) begin
        apb_read(REG_CTRL, data);
        if (!data[2])
          return;
      end
      give_up($sformatf("%s: CTRL stays %h", what, data));
    endtask

    // Let pm_pgood fall while a block of at least four beats is being accepted. The rest of that packet is
    // accepted and dropped, the lanes are reset at once, and their blocks are lost with their numbers.
    task automatic pgood_fall_in_block(int block);
      int dropped;
      int accepted;
      int beats;
      int lost;
      int written;
      int limit;
      longint fall_cycle;
      for (int b = block; b < block_count - 1; b++)
        if (block_first_beat[b + 1] - block_first_beat[b] >= 4) begin
          block = b;
          break;
        end
      if (block_first_beat[block + 1] - block_first_beat[block] < 4)
        fail($sformatf("the %s case has no block of four beats from block %0d on", case_name, block));
      // Pause the source after the block's first beat and hold wr_ready at 0 from then until pm_ack, so that whole
      // lines wait in the top when pm_pgood falls at the second beat
      if (beats_accepted >= block_first_beat[block])
        give_up($sformatf("the source is past block %0d before pm_pgood falls", block));
      limit = axis_limit;
      axis_limit = block_first_beat[block];
      wait_beats(block_first_beat[block]);
      wr_hold = 1'b1;
      wait_core_cycles(200);
      axis_limit = limit;
      wait_beats(block_first_beat[block] + 1);
      pgood_input_window = 1'b1;
      pgood_write_window = 1'b1;
      pm_pgood = 1'b0;
      fall_cycle = cycle;
      written = lines_received + statuses_received;
      dropped = blocks_started - 1;
      note($sformatf("pm_pgood falls with beat %0d of block %0d accepted", beats_accepted + 1 - block_first_beat[block],
                     dropped));
      wait_pm_ack(1'b1, 200, "pm_pgood fall");
      wr_hold = 1'b0;

      // the rest of the packet in progress is accepted and dropped
      last_progress_cycle = cycle;
      while (in_packet) begin
        @(posedge core_clk);
        if (cycle - last_progress_cycle > longint'(IDLE_LIMIT))
          give_up($sformatf("after pm_pgood fell, block %0d stays accepted in part", dropped));
      end
      pgood_input_window = 1'b0;
      accepted = blocks_accepted;
      beats = beats_accepted;

      // Whole lines in the top still leave, with pm_ack at 1. A staged line that is not held is looked up within
      // four look-ups, so once 300 cycles have passed after the fall without a write, the top holds none.
      while (cycle - (last_write_cycle > fall_cycle ? last_write_cycle : fall_cycle) < 300) begin
        @(posedge core_clk);
        if (cycle - fall_cycle > longint'(IDLE_LIMIT))
          give_up($sformatf("lines still leave wr_* %0d cycles after pm_pgood fell", IDLE_LIMIT));
      end
      pgood_write_window = 1'b0;
      note($sformatf("lines written after pm_pgood fell: %0d, the last %0d cycles after the fall",
                     lines_received + statuses_received - written,
                     last_write_cycle > fall_cycle ? last_write_cycle - fall_cycle : 0));
      if (lines_received + statuses_received == written)
        fail("no whole line was left in the top when pm_pgood fell, so the lines that still leave were not tested");
      wait_core_cycles(300);
      if (beats_accepted != beats)
        fail("a beat was accepted with the lanes down after pm_pgood fell");
      apb_expect(REG_STATE, 32'h40F, 32'h50F, "STATE after pm_pgood fell");

      // the next status lines show the lost blocks as a gap
      lost = drop_lost_blocks(accepted);
      if (!block_lost[dropped])
        fail($sformatf("block %0d, in progress when pm_pgood fell, got its status line", dropped));
      note($sformatf("%0d blocks lost with %0d of their lines not written", lost, lost_lines));

      pm_pgood = 1'b1;
      wait_pm_ack(1'b0, 4000, "power up after pm_pgood fell");
      apb_expect(REG_STATE, 32'h1F0, 32'h1F0, "STATE after power up");
      note("lanes up again");
    endtask

    // Let pm_pgood fall while the lanes load the other page after a RELOAD. Every accepted block is written
    // before a reload starts, so nothing is lost. While the lanes are down, PAGE is set back and RELOAD written
    // again, so the power-up must load that page and not finish the reload that was cut. RELOAD then reads 0,
    // and the rest of the case runs on that page.
    task automatic pgood_fall_in_reload();
      int accepted;
      logic [31:0] control;
      logic [31:0] other;
      control = CTRL_ENABLE | (active_page != 0 ? CTRL_PAGE : 32'h0);
      other = CTRL_ENABLE | (active_page != 0 ? 32'h0 : CTRL_PAGE);
      if (schema_mem[1 + 256 * active_page] == schema_mem[1 + 256 * (1 - active_page)])
        fail("the power case's pages start with the same instruction");
      apb_write(REG_CTRL, other | CTRL_RELOAD);
      wait_reload_start("pm_pgood fall in a reload");
      accepted = blocks_accepted;
      if (in_packet || statuses_received + lost_statuses != accepted)
        fail($sformatf("a reload is under way with %0d of %0d accepted blocks written%s",
                       statuses_received + lost_statuses, accepted, in_packet ? " and a packet in progress" : ""));
      pm_pgood = 1'b0;
      note($sformatf("pm_pgood falls in a reload of page %0d, after %0d blocks", 1 - active_page, accepted));
      wait_pm_ack(1'b1, 200, "pm_pgood fall in a reload");
      for (int w = 0; w < 4; w++)
        apb_expect(REG_SCHEMA + 12'(8 * (128 * active_page + w)), schema_mem[1 + 256 * active_page + 2 * w], '1,
                   $sformatf("schema word %0d of page %0d after pm_pgood fell in a reload", w, active_page));
      apb_write(REG_CTRL, control | CTRL_RELOAD);
      wait_core_cycles(300);
      apb_expect(REG_CTRL, control | CTRL_RELOAD, 32'h7,
                 "CTRL with RELOAD written after pm_pgood fell in a reload");
      if (blocks_accepted != accepted || in_packet)
        fail("a beat was accepted with the lanes down after pm_pgood fell in a reload");
      pm_pgood = 1'b1;
      wait_pm_ack(1'b0, 4000, "power up after pm_pgood fell in a reload");
      wait_reload_bit("RELOAD written before pm_pgood fell");
      apb_expect(REG_CTRL, control, 32'h7, "CTRL after the power-up that followed a reload");
      apb_expect(REG_STATE, 32'h1F0, 32'h1F0, "STATE after power up");
      note($sformatf("lanes up again on page %0d", active_page));
    endtask

    task automatic power_up();
      pm_pgood = 1'b1;
      wait_core_cycles(40);
      pm_req = 1'b0;
      wait_pm_ack(1'b0, 4000, "power up");
      apb_expect(REG_STATE, 32'h1F0, 32'h1F0, "STATE after power up");
      note("lanes up again");
    endtask

    task automatic test_descriptors();
      int rewrites;
      int start_beats;
      int e;
      int hold_block;
      int hold_line;
      int most_ahead;
      int status_block;
      logic [31:0] word;
      logic [63:0] value;
      logic [63:0] readback;
      load_case("mixed", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);

      // the low word alone changes nothing
      e = 0;
      while (e < COLUMN_ENTRIES && entry_used(e))
        e++;
      if (e == COLUMN_ENTRIES)
        give_up("the mixed case uses every slot, so no entry is free for the low-word test");
      entry_read(e, readback);
      apb_write(entry_address(e), 32'hDEAD_BEEF);
      entry_read(e, value);
      if (value != readback)
        fail($sformatf("%s reads %h after a low-word write, expected %h", entry_name(e), value, readback));
      entry_write(e, add_version(e, 0));

      // The column hold takes a full line of the record's first field. It fills before the rest of its record
      // is decoded, so the lane sends it ahead of every later line of the block. The block with the most lines
      // ahead of it is taken, to fill the write path in front of it.
      word = schema_mem[1 + 256 * case_page];
      if (!(word[31:28] inside {4'd2, 4'd3, 4'd4, 4'd5, 4'd7}) || word[27] || word[13:12] != 2'd0)
        give_up("the mixed program does not start with a plain fixed-width field, so the column hold has no line");
      hold_block = -1;
      hold_line = -1;
      most_ahead = -1;
      for (int b = 8; b + 8 < block_count && b < block_count / 2; b++)
        if ((b + block_offset) % 4 == 0) begin
          int line;
          int ahead;
          line = next_behind(b, int'(word[25:22]));
          ahead = 0;
          for (int i = line - 1; line >= 0 && i >= 1 && line_block(i) == b + block_offset; i--)
            ahead++;
          if (line >= 0 && ahead > most_ahead) begin
            hold_block = b;
            hold_line = line;
            most_ahead = ahead;
          end
        end
      if (hold_block < 0)
        give_up("no block of lane 0 has a full line of the first field with another slot's line behind it");
      status_block = hold_block + 8;
      while (status_block + 8 < block_count && (status_block + block_offset) % 4 != 1)
        status_block++;
      if (status_block + 8 >= block_count)
        give_up("no block of lane 1 is left for the status hold");

      // both holds start from an idle write path, at full rate
      start_traffic(block_first_beat[hold_block] - 1, 0, 0);
      hold_column_line(hold_block, hold_line);
      hold_status_line(status_block);

      // rewrite descriptors under full traffic
      axis_limit = beat_count;
      start_beats = beats_accepted;
      rewrites = 0;
      while (beats_accepted < (start_beats + beat_count) / 2 && rewrites < 16) begin
        e = random_below(ENTRIES);
        if (entry_used(e) && received[e] < entry_total[e]) begin
          value = add_version(e, entry_total[e] - received[e]);
          entry_write(e, value);
          entry_read(e, readback);
          check_readback(e, value, readback);
          rewrites++;
        end
        wait_apb_cycles(random_below(4) + 1);
      end
      note($sformatf("%0d descriptors rewritten under traffic", rewrites));
      if (rewrites < 6)
        fail($sformatf("only %0d descriptors rewritten under traffic, expected 6 or more", rewrites));

      // slow the source, so that the races find lines still to come
      axis_gap_percent = 85;
      descriptor_races(12);
      wait_all("descriptors");
      check_end(block_offset + block_count, 32'h0);
    endtask

    // A full line of `slot` of lane 0 in block `block` whose next line in the lane, by the case files, is of
    // another slot of the same block; -1 if there is none
    function automatic int next_behind(int block, int slot);
      for (int i = entry_first[slot]; i >= 0; i = line_next[i])
        if (line_block(i) == block + block_offset && line_bytes(i) == 64) begin
          for (int j = i + 1; j <= line_count && line_block(j) == block + block_offset; j++)
            if (line_lane(j) == 0)
              return line_slot(j) != slot ? i : -1;
          return -1;
        end
      return -1;
    endfunction

    // Send every block ahead of `block`, and wait until each has its status line and every lane is idle
    task automatic run_to_block(int block, string what);
      int limit;
      limit = block_first_beat[block] - 1;
      if (beats_accepted > limit)
        give_up($sformatf("%s: the source is past block %0d already", what, block));
      axis_limit = limit;
      wait_beats(limit);
      wait_accepted(what);
      wait_state(32'hF, 32'hF, 60, what);
    endtask

    // Give an entry one line of room, and the rest a moment later, so that a line's look-up meets the second
    // write at random offsets. A line held at LEFT = 0 must leave after the second write.
    task automatic descriptor_races(int count);
      int e;
      int lane;
      int seen;
      int races;
      logic [31:0] data;
      irq_allowed = 1'b1;
      races = 0;
      for (int tries = 0; races < count && tries < 8 * count; tries++) begin
        e = 32 * random_below(4) + random_below(32);
        if (entry_used(e) && entry_total[e] - received[e] >= 3) begin
          lane = e / 32;
          seen = received[e];
          entry_write(e, add_version(e, 1));
          for (int i = random_below(300); i > 0 && received[e] == seen; i--)
            @(posedge core_clk);
          wait_core_cycles(random_below(12));
          entry_write(e, add_version(e, entry_total[e] - received[e]));
          data = '1;
          for (int i = 0; i < 8 && data[8 * lane + 7]; i++)
            apb_read(REG_HELD, data);
          if (data[8 * lane + 7])
            fail($sformatf("%s: HELD reads %h after its descriptor was given room", entry_name(e), data));
          races++;
        end
      end
      if (races < count)
        fail($sformatf("only %0d of %0d descriptor races found an entry with lines to come", races, count));
      note($sformatf("%0d descriptor races, %0d of %0d status lines written", races, statuses_received,
                     status_count));

      // clear the held bits that the races may have set
      apb_write(REG_IRQ_STATUS, 32'hF);
      wait_apb_cycles(4);
      apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFF, "IRQ_STATUS after the descriptor races");
      if (irq)
        fail("irq stays 1 after the held bits of the races were cleared");
      irq_allowed = 1'b0;
    endtask

    // Poll IRQ_STATUS until `index` is set, while traffic moves
    task automatic wait_irq_status(int index, string what);
      logic [31:0] data;
      longint start;
      start = cycle;
      last_progress_cycle = cycle;
      forever begin
        apb_read(REG_IRQ_STATUS, data);
        if (data[index])
          return;
        if (cycle - last_progress_cycle > longint'(IDLE_LIMIT) || cycle - start > longint'(5 * IDLE_LIMIT))
          give_up($sformatf("%s: IRQ_STATUS stays %h", what, data));
      end
    endtask

    // With one lane held, the other lanes finish every block accepted so far, until ingest stops at the held
    // lane's next block or the source's limit
    task automatic wait_others_drained(int held, string what);
      longint start;
      bit drained;
      start = cycle;
      drained = 1'b0;
      while (!drained) begin
        @(posedge core_clk);
        drained = cycle - last_accept_cycle > 200;
        for (int lane = 0; lane < 4; lane++)
          if (lane != held && received[COLUMN_ENTRIES + lane] < lane_blocks_accepted(lane))
            drained = 1'b0;
        if (!drained && cycle - start > longint'(2 * IDLE_LIMIT))
          give_up($sformatf("%s: the other lanes do not finish their accepted blocks", what));
      end
    endtask

    // Hold line `line` of lane 0, a full line with a line of another slot right behind it, and move it with two
    // writes. wr_ready stays 0 while the lane sends the block, so that both lines are staged when it rises and
    // no other lane has a line to look up. Every line that the lane sent after the held one must leave after it.
    task automatic hold_column_line(int block, int line);
      int hold_entry;
      int left;
      int lane0_lines;
      int behind;
      logic [63:0] value;
      hold_entry = line_slot(line);
      run_to_block(block, "idle before the column hold");
      left = 0;
      for (int i = expect_index[hold_entry]; i >= 0 && i != line; i = line_next[i])
        left++;

      // the lines that the lane sends after the held one: the rest of the block and every later block
      for (int i = 0; i <= MAX_LINES; i++)
        follows_order_line[i] = 1'b0;
      behind = 0;
      for (int i = line + 1; i <= line_count; i++)
        if (line_lane(i) == 0) begin
          follows_order_line[i] = 1'b1;
          if (line_block(i) == line_block(line))
            behind++;
        end
      order_line = line;
      order_line_left = 1'b0;

      irq_allowed = 1'b1;
      starve_check = 1'b0;
      entry_write(hold_entry, add_version(hold_entry, left));
      wr_hold = 1'b1;
      axis_limit = block_first_beat[block + 1] - 1;
      wait_beats(axis_limit);
      wait_core_cycles(int'(rate_mem[block + 1]) + 200);
      wr_hold = 1'b0;
      note($sformatf("block %0d alone in lane 0 with wr_ready at 0; line %0d of %s to be held, %0d lines of the block behind it",
                     block + block_offset, left, entry_name(hold_entry), behind));
      wait_irq_status(0, $sformatf("hold at %s", entry_name(hold_entry)));
      wait_apb_cycles(4);
      if (!irq)
        fail("irq is 0 with a line held");
      apb_expect(REG_HELD, 32'h80 | 32'(hold_entry), 32'h9F, "HELD with a line of lane 0 held");

      // The held line reads its entry again after each write, now with the next line staged behind it and no
      // other lane requesting. Each write leaves it held, so no line of lane 0 may leave.
      lane0_lines = lane_lines[0];
      for (int i = 0; i < 4; i++) begin
        entry_write(hold_entry, add_version(hold_entry, 0));
        wait_core_cycles(random_below(16) + 40);
      end
      if (lane_lines[0] != lane0_lines || order_line_left)
        fail("a line of lane 0 left after a descriptor write that left its held line held");

      // the other lanes take their next blocks and finish them
      axis_limit = block_first_beat[block + 8] - 1;
      wait_beats(block_first_beat[block + 4] - 1);
      wait_others_drained(0, "line of lane 0 held");
      if (lane_lines[0] != lane0_lines || order_line_left)
        fail("lane 0 wrote a line while one of its lines was held");
      note($sformatf("lane 0 held at %s; the other lanes have written %0d status lines", entry_name(hold_entry),
                     statuses_received));

      // the low word alone keeps the line held
      value = add_version(hold_entry, entry_total[hold_entry] - received[hold_entry]);
      apb_write(entry_address(hold_entry), value[31:0]);
      wait_apb_cycles(20);
      if (lane_lines[0] != lane0_lines)
        fail("a held line left after only the low word of its descriptor was written");
      apb_write(entry_address(hold_entry) + 12'd4, value[63:32]);
      for (int i = 0; i < 2000 && !order_line_left; i++)
        @(posedge core_clk);
      if (!order_line_left)
        fail("the held line stays held after its descriptor was written");
      apb_write(REG_IRQ_STATUS, 32'h1);
      apb_expect(REG_IRQ_STATUS, 32'h0, 32'h1, "IRQ_STATUS after clearing the held bit");
      apb_expect(REG_HELD, 32'h0, 32'h80, "HELD after the move");
      wait_apb_cycles(4);
      if (irq)
        fail("irq stays 1 after the held bit was cleared");
      irq_allowed = 1'b0;
      starve_check = 1'b1;
    endtask

    // Hold the status line of block `block`, of lane 1: it shows in IRQ_STATUS bit 5 alone, not in HELD
    task automatic hold_status_line(int block);
      int e;
      int seen;
      int lane1_lines;
      logic [63:0] value;
      e = COLUMN_ENTRIES + 1;
      run_to_block(block, "idle before the status hold");
      irq_allowed = 1'b1;
      starve_check = 1'b0;
      entry_write(e, add_version(e, 0));
      axis_limit = block_first_beat[block + 8] - 1;
      wait_irq_status(5, "status line of lane 1 held");
      wait_beats(block_first_beat[block + 4] - 1);
      seen = received[e];
      apb_expect(REG_IRQ_STATUS, 32'h20, 32'h22, "IRQ_STATUS with a status line of lane 1 held");
      apb_expect(REG_HELD, 32'h0, 32'h8000, "HELD with a status line of lane 1 held");
      wait_others_drained(1, "status line of lane 1 held");
      if (received[e] != seen)
        fail("a status line left with LEFT = 0");

      // writes that leave it held let no line of lane 1 pass it
      lane1_lines = lane_lines[1];
      for (int i = 0; i < 2; i++) begin
        entry_write(e, add_version(e, 0));
        wait_core_cycles(random_below(16) + 40);
      end
      if (received[e] != seen || lane_lines[1] != lane1_lines)
        fail("a line of lane 1 left after a write that left its held status line held");
      note($sformatf("status line of block %0d held; the other lanes have written %0d status lines",
                     block + block_offset, statuses_received));
      value = add_version(e, entry_total[e] - received[e]);
      apb_write(entry_address(e), value[31:0]);
      wait_apb_cycles(10);
      apb_write(entry_address(e) + 12'd4, value[63:32]);
      for (int i = 0; i < 2000 && received[e] == seen; i++)
        @(posedge core_clk);
      if (received[e] == seen)
        fail("the held status line stays held after its descriptor was written");
      apb_write(REG_IRQ_STATUS, 32'h20);
      wait_apb_cycles(4);
      if (irq)
        fail("irq stays 1 after the status-held bit was cleared");
      irq_allowed = 1'b0;
      starve_check = 1'b1;
    endtask

    // An entry read back right after a write holds the written value, advanced by some lines
    function automatic void check_readback(int e, logic [63:0] written, logic [63:0] value);
      longint moved;
      moved = longint'(value[41:0]) - longint'(written[41:0]);
      if (moved < 0 || moved > longint'(written[63:42]) || longint'(value[63:42]) != longint'(written[63:42]) - moved)
        fail($sformatf("%s reads %h after the write of %h", entry_name(e), value, written));
    endfunction

    // core_rst_n alone in mid-traffic, with an APB read inside it
    task automatic test_reset_core();
      int kept;
      logic [31:0] data;
      bit slave_error;
      bit completed;
      load_case("mixed", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);
      start_traffic(beat_count, 20, 20);
      wait_beats(beat_count / 2);
      wait_core_cycles(random_below(20));

      kept = -1;
      for (int e = 0; e < COLUMN_ENTRIES && kept < 0; e++)
        if (entry_used(e) && received[e] > 0)
          kept = e;
      if (kept < 0)
        give_up("no column line arrived before the core reset, so no entry shows what the reset keeps");
      note($sformatf("core reset with %0d of %0d beats and %0d lines through", beats_accepted, beat_count,
                     lines_received));
      wait_async_point(200.0);
      fork
        pulse_reset(1'b1, 1'b0, 200.0);
        begin
          wait_apb_cycles(2);
          apb_access(1'b0, REG_ID, 32'h0, data, slave_error, completed);
          if (!completed || !slave_error)
            fail("APB read in core reset completes without apb_pslverr");
        end
        begin
          source_restart();
          axis_limit = beat_count;
        end
      join

      // an APB access and an s_axis beat in the first cycle after the reset
      apb_expect(REG_ID, ID_VALUE, '1, "ID in the first cycle after core reset");
      if (!s_axis_tvalid)
        fail("the source is not offering its beat after core reset");
      check_after_core_reset(kept);
      bring_up_again(case_page);
      wait_all("after core reset");
      if (first_accept_cycle < 0)
        fail("the beat offered after core reset was never accepted");
      check_end(block_offset + block_count, 32'h0);
    endtask

    // apb_rst_n alone in mid-traffic and in mid APB access
    task automatic test_reset_apb();
      logic [63:0] old_value;
      logic [63:0] new_value;
      logic [63:0] value;
      logic [31:0] data;
      bit slave_error;
      bit completed;
      int spare;
      load_case("mixed", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);
      spare = -1;
      for (int e = 0; e < COLUMN_ENTRIES && spare < 0; e++)
        if (!entry_used(e))
          spare = e;
      start_traffic(beat_count, 20, 20);
      wait_beats(beat_count / 4);

      note("APB reset in mid-traffic");
      wait_async_point(60.0);
      pulse_reset(1'b0, 1'b1, 60.0);
      apb_expect(REG_CTRL, CTRL_ENABLE | (case_page != 0 ? CTRL_PAGE : 32'h0), 32'h7,
                 "CTRL in the first cycle after APB reset");
      apb_expect(REG_IRQ_ENABLE, irq_enable_value, 32'hFFF, "IRQ_ENABLE after APB reset");
      for (int i = 0; i < 4; i++)
        apb_expect(REG_SYNC0 + 12'(4 * i), sync_mem[1 + i], '1, "SYNC after APB reset");

      // a write to an unused entry that keeps LEFT = 0, cut by the reset
      if (spare < 0)
        give_up("the mixed case uses every slot, so no entry is free for the cut write");
      note("APB reset in mid access");
      entry_read(spare, old_value);
      new_value = descriptor(version_start(spare, versions[spare]), 22'd0);
      apb_write(entry_address(spare), new_value[31:0]);
      fork
        apb_access(1'b1, entry_address(spare) + 12'd4, new_value[63:32], data, slave_error, completed);
        begin
          wait (apb_penable);
          #(2.3);
          pulse_reset(1'b0, 1'b1, 60.0);
        end
      join
      apb_expect(REG_ID, ID_VALUE, '1, "ID in the first cycle after APB reset");
      entry_read(spare, value);
      if (value != old_value && value != new_value)
        fail($sformatf("%s reads %h after an APB reset in its write, expected %h or %h", entry_name(spare), value,
                       old_value, new_value));
      if (value == new_value)
        void'(add_version(spare, 0));
      wait_all("after APB reset");
      check_end(block_offset + block_count, 32'h0);
    endtask

    // The APB slave learns of a core reset through its synchronizer, so an access that completes within
    // three apb_clk cycles of the reset may still end without apb_pslverr.
    localparam real CORE_RESET_NOTICE_NS = 30.0;

    // Minimum-length resets from random states, then in every cycle of an APB transfer
    task automatic test_reset_min();
      real reset_time;
      int transfer_cycles;
      int iterations;
      logic [31:0] data;
      logic [31:0] old_word;
      logic [31:0] new_word;
      bit slave_error;
      bit completed;
      bit reset_started;
      logic [11:0] word_address;
      load_case("small", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);

      // core alone, APB alone and both, each at a random point of a fresh pass of the case
      start_traffic(beat_count, 20, 20);
      for (int round = 0; round < 6; round++) begin
        bit core;
        bit apb;
        core = (round % 3) != 1;
        apb = (round % 3) != 0;
        if (statuses_received == status_count) begin
          wait_all("before a reset round");
          chain_case("small", 20, 20);
        end
        wait_core_cycles(random_below(150));
        note($sformatf("%s reset of 40 ns with %0d of %0d beats and %0d lines through",
                       core && apb ? "core and APB" : (core ? "core" : "APB"), beats_accepted, beat_count,
                       lines_received));
        wait_async_point(40.0);
        fork
          pulse_reset(core, apb, 40.0);

          // offer beat 1 again from the first cycle after a core reset
          if (core) begin
            #(1.0);
            load_case("small", 1'b0, 0);
            source_restart();
            start_traffic(beat_count, 20, 20);
          end
        join
        apb_expect(REG_ID, ID_VALUE, '1, "ID in the first cycle after reset");
        if (core)
          bring_up_again(case_page);
      end
      wait_all("after the reset rounds");
      check_end(block_offset + block_count, 32'h0);

      // length of a plain transfer, in core cycles. The swept entry is the last word of the unused page; its
      // low word stays 0, so a holding register cleared by a reset cannot make a third value.
      word_address = REG_SCHEMA + 12'(8 * (128 * (1 - case_page) + 127));
      apb_write(word_address, 32'h0);
      apb_write(word_address + 12'd4, 32'h0);
      transfer_cycles = last_access_cycles * 10;
      iterations = $rtoi(real'(transfer_cycles) / core_period) + 2;
      note($sformatf("an APB transfer takes %0d apb_clk cycles; sweeping %0d core cycles", last_access_cycles,
                     iterations));

      // each reset kind at each core cycle of the write that commits the entry; the holding register keeps 0
      old_word = 32'h0;
      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step < iterations; step++) begin
          bit core;
          bit apb;
          core = kind != 1;
          apb = kind != 0;
          new_word = old_word + 32'h0101_0101;
          reset_started = 1'b0;
          fork
            begin
              apb_access(1'b1, word_address + 12'd4, new_word, data, slave_error, completed);
              if (completed && core && !apb && reset_started && !slave_error
                  && $realtime - reset_time > CORE_RESET_NOTICE_NS)
                fail($sformatf("a write with core reset asserted %0d cycles into it completes without apb_pslverr",
                               step));
            end
            begin
              wait (apb_psel);
              #(0.3 + core_period * step);
              reset_started = 1'b1;
              reset_time = $realtime;
              pulse_reset(core, apb, 40.0);
            end
          join
          apb_read(word_address, data);
          if (data != 0)
            fail($sformatf("swept schema word has low word %h after a reset in its write, expected 0", data));
          apb_read(word_address + 12'd4, data);
          if (data != old_word && data != new_word)
            fail($sformatf("schema word reads %h after a reset in its write, expected %h or %h", data, old_word,
                           new_word));
          old_word = data;
        end
      end

      // after the last core reset the block runs the case again
      load_case("small", 1'b0, 0);
      source_restart();
      bring_up_again(case_page);
      start_traffic(beat_count, 20, 20);
      wait_all("after the transfer sweep");
      check_end(block_offset + block_count, 32'h0);
    endtask

    // Read STATE until the lanes show reload done low, so that a reload is under way
    task automatic wait_reload_start(string what);
      wait_state(32'hF0, 32'h00, 60, what);
    endtask

    task automatic test_stress(int seed);
      int gaps;
      int stalls;
      load_case("small", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);
      gaps = random_below(60);
      stalls = random_below(70);
      note($sformatf("seed %0d, small: %0d%% gaps, %0d%% stalls", seed, gaps, stalls));
      start_traffic(beat_count, gaps, stalls);
      wait_all("small");
      check_end(block_offset + block_count, 32'h0);

      // core reset while the lanes reload the small program from the other page, then the mixed case from block
      // 0 on the case's page; the power-up must load that page and not finish the reload that was cut
      write_schema_page(case_page, 1 - case_page);
      apb_write(REG_CTRL, CTRL_ENABLE | (case_page != 0 ? 32'h0 : CTRL_PAGE) | CTRL_RELOAD);
      wait_reload_start("core reset in a reload");
      note($sformatf("core reset with a reload of page %0d under way", 1 - case_page));
      wait_async_point(50.0);
      axis_enable = 1'b0;
      pulse_reset(1'b1, 1'b0, 50.0);
      apb_expect(REG_CTRL, 32'h0, 32'h7, "CTRL after a core reset in a reload");
      apb_expect(REG_STATE, 32'h400, 32'h5F0, "STATE after a core reset in a reload");

      // the schema store serves APB again, with both pages as written
      for (int page = 0; page < 2; page++)
        for (int w = 0; w < 4; w++)
          apb_expect(REG_SCHEMA + 12'(8 * (128 * page + w)), schema_mem[1 + 256 * case_page + 2 * w], '1,
                     $sformatf("schema word %0d of page %0d after a core reset in a reload", w, page));
      load_case("mixed", 1'b0, 0);
      source_restart();
      write_schema_page(case_page, case_page);
      bring_up_again(case_page);
      gaps = random_below(60);
      stalls = random_below(70);
      note($sformatf("mixed: %0d%% gaps, %0d%% stalls", gaps, stalls));
      start_traffic(beat_count, gaps, stalls);
      clear_enable_under_traffic(beat_count / 2);
      wait_all("mixed");
      check_end(block_offset + block_count, 32'h0);
    endtask

    // Hold wr_ready at 0 until ingest has stood still for 1,500 cycles with a beat offered. A lane whose block is
    // in progress, or whose input FIFO holds beats, is not idle, so STATE must show the lane that stops ingest
    // as busy. Without a packet in progress the bench only requires some lane to read busy.
    task automatic hold_until_full();
      logic [31:0] state;
      bit hold;
      int beats;
      int lane;
      longint still;
      longint start;
      hold = wr_hold;
      wr_hold = 1'b1;
      beats = beats_accepted;
      still = cycle;
      start = cycle;
      while (cycle - still < 1500) begin
        @(posedge core_clk);
        if (beats_accepted != beats || !s_axis_tvalid) begin
          beats = beats_accepted;
          still = cycle;
        end
        if (cycle - start > 100000)
          give_up("ingest never stood still with wr_ready held at 0");
      end
      lane = (blocks_started - (in_packet ? 1 : 0) + block_offset) % 4;
      apb_read(REG_STATE, state);
      note($sformatf("ingest stood still with wr_ready at 0 after %0d beats, %s lane %0d; STATE %h", beats,
                     in_packet ? "inside a packet of" : "before a packet of", lane, state));
      if (in_packet && state[lane])
        fail($sformatf("STATE shows lane %0d idle while its block is in progress and ingest waits (STATE %h)", lane,
                       state));
      if (state[3:0] == 4'hF)
        fail($sformatf("STATE shows every lane idle while ingest waits with wr_ready at 0 (STATE %h)", state));
      wr_hold = hold;
    endtask

    // Clearing ENABLE stops ingest after the packet in progress; the lanes stay up and finish every accepted
    // block while the source keeps offering its next beat. The write is made at the first beat of a long
    // block, with the source slowed, so that it lands inside the packet.
    task automatic clear_enable_under_traffic(int beat);
      logic [31:0] page_bits;
      int block;
      int started;
      int beats;
      int gaps;
      block = 0;
      while (block < block_count - 1 && (block_first_beat[block] < beat
                                         || block_first_beat[block + 1] - block_first_beat[block] < 8))
        block++;
      if (block == block_count - 1)
        give_up($sformatf("the %s case has no block of eight beats after beat %0d", case_name, beat));
      wait_blocks_started(block + 1);
      gaps = axis_gap_percent;
      axis_gap_percent = 90;
      page_bits = active_page != 0 ? CTRL_PAGE : 32'h0;
      apb_write(REG_CTRL, page_bits);
      axis_gap_percent = gaps;
      started = blocks_started;
      note($sformatf("ENABLE cleared with %0d blocks started, %0s", started,
                     in_packet ? "one of them in progress" : "between packets"));
      last_progress_cycle = cycle;
      while (in_packet) begin
        @(posedge core_clk);
        if (cycle - last_progress_cycle > longint'(IDLE_LIMIT))
          give_up($sformatf("block %0d stays accepted in part after ENABLE was cleared", blocks_started - 1));
      end
      wait_accepted("ENABLE cleared");
      beats = beats_accepted;
      wait_core_cycles(300);
      if (blocks_started != started || beats_accepted != beats)
        fail($sformatf("ingest went on after ENABLE was cleared (%0d blocks started, %0d before)", blocks_started,
                       started));
      if (!s_axis_tvalid)
        fail("the source offers no beat while ENABLE is 0, so the stop was not tested");
      if (pm_ack)
        fail("pm_ack rose when ENABLE was cleared");
      apb_expect(REG_STATE, 32'h10F, 32'h50F, "STATE with ENABLE cleared and every block written");
      apb_write(REG_CTRL, CTRL_ENABLE | page_bits);
      note("ENABLE set again");
    endtask

    // ---------------------------------------------------------------------------
    // Runs of several tests

    // Return the bench to its defaults before the next test of a run
    task automatic restart_bench();
      axis_enable = 1'b0;
      axis_one_block = 1'b0;
      axis_gap_percent = 0;
      wr_stall_percent = 0;
      wr_hold = 1'b0;
      irq_allowed = 1'b0;
      starve_check = 1'b1;
      order_line = -1;
      pgood_input_window = 1'b0;
      pgood_write_window = 1'b0;
      apb_back_to_back = 1'b1;
      irq_enable_value = 32'hFFF;
      pm_req = 1'b0;
      pm_pgood = 1'b1;
      wait_core_cycles(100);
      source_restart();
      for (int e = 0; e < ENTRIES; e++)
        versions[e] = 0;
    endtask

    // Every core register that software can read holds its reset value, IRQ_ENABLE aside
    task automatic check_core_registers(string what);
      apb_expect(REG_CTRL, 32'h0, 32'h7, {"CTRL ", what});
      apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFF, {"IRQ_STATUS ", what});
      apb_expect(REG_BLOCKS, 32'h0, '1, {"BLOCKS ", what});
      apb_expect(REG_STATE, 32'h400, 32'h500, {"STATE ", what});
      apb_expect(REG_HELD, 32'h0, '1, {"HELD ", what});
      for (int i = 0; i < 4; i++)
        apb_expect(REG_SYNC0 + 12'(4 * i), 32'h0, '1, {"SYNC ", what});
      apb_expect(REG_STATUS_DESC, 32'h0, '1, {"STATUS_DESC 0 ", what});
    endtask

    // ---------------------------------------------------------------------------
    // Status-line counts after pm_pgood falls

    // Each block of the counts case writes one line to each of slots 0 to 3. Lane 0's slot 1 and lane 1's slot 3
    // are given no room, so that block 0's slot 1 to 3 lines and block 1's slot 3 line and status line wait in the
    // top when pm_pgood falls. Block 0 is lost, its waiting lines still leave once the two descriptors get room,
    // and the lanes come up only after that. Every status line counts its own block's lines, and NEXT of each
    // descriptor shows where the lines went, so blocks 4 and 5 start there.
    task automatic test_status_counts();
      int held_column [2];
      logic [63:0] value;
      logic [41:0] read_next [64];
      longint start;
      load_case("counts", 1'b0, 0);
      if (block_count != 6 || used_slots != 32'hF)
        give_up("the counts case is not six blocks of four int fields");
      bring_up(case_page, 1'b0, 1'b1);
      irq_allowed = 1'b1;
      starve_check = 1'b0;
      held_column[0] = 1;
      held_column[1] = 32 + 3;
      for (int i = 0; i < 2; i++)
        entry_write(held_column[i], add_version(held_column[i], 0));

      // send blocks 0 and 1 and let every line that has room leave
      start_traffic(block_first_beat[2] - 1, 0, 0);
      start = cycle;
      while (!(received[0] == 1 && received[32] == 1 && received[33] == 1 && received[34] == 1)) begin
        @(posedge core_clk);
        if (cycle - start > longint'(IDLE_LIMIT))
          give_up($sformatf("lines with room of blocks 0 and 1: lane 0 slot 0 %0d, lane 1 slots 0 to 2 %0d %0d %0d",
                            received[0], received[32], received[33], received[34]));
      end
      wait_irq_status(0, "line of lane 0 slot 1 held");
      wait_irq_status(1, "line of lane 1 slot 3 held");
      wait_core_cycles(500);
      if (received[1] + received[2] + received[3] + received[35] + received[COLUMN_ENTRIES + 1] != 0)
        fail("a line behind a held line left before its descriptor was given room");
      note("lane 0 slot 1 and lane 1 slot 3 held, pm_pgood falls");

      // pm_pgood falls with lines in the top; block 0 has no status line
      pgood_write_window = 1'b1;
      pm_pgood = 1'b0;
      wait_pm_ack(1'b1, 200, "pm_pgood fall with lines held");
      block_lost[0] = 1'b1;
      expect_index[COLUMN_ENTRIES] = status_next[expect_index[COLUMN_ENTRIES]];
      received[COLUMN_ENTRIES]++;
      lost_statuses++;
      wait_core_cycles(200);
      pm_pgood = 1'b1;
      wait_core_cycles(200);
      note($sformatf("pm_pgood rose 200 cycles ago; pm_ack %0d", pm_ack));

      // room for the held lines: they leave, then the lanes come up
      for (int i = 0; i < 2; i++)
        entry_write(held_column[i], add_version(held_column[i], 100));
      wait_lines(8, 1, IDLE_LIMIT, "held lines after their descriptors were given room");
      wait_state(32'h100, 32'h100, 400, "lanes up after the held lines left");
      wait_pm_ack(1'b0, 4000, "lanes up after the held lines left");
      pgood_write_window = 1'b0;
      note("held lines left and the lanes are up");

      // NEXT of every column descriptor of lanes 0 and 1 follows the lines that left
      for (int e = 0; e < 64; e++) begin
        logic [41:0] next;
        int left;
        int v;
        entry_read(e, value);
        read_next[e] = value[41:0];
        if (!entry_used(e))
          continue;
        v = has_last[e] ? current_version[e] : versions[e] - 1;
        next = has_last[e] ? last_unit[e] + 42'd1 : version_unit[e][v];
        left = version_left[e][v] - (has_last[e] ? used_lines[e] : 0);
        if (value[41:0] != next || int'(value[63:42]) != left)
          fail($sformatf("%s reads NEXT %h LEFT %0d after the lines of blocks 0 and 1, expected %h and %0d",
                         entry_name(e), value[41:0], value[63:42], next, left));
      end

      // blocks 2 to 5; the first lines of lanes 0 and 1 go to the NEXT read back
      start_traffic(beat_count, 0, 0);
      wait_all("counts");
      for (int i = 1; i <= line_count; i++)
        if ((line_block(i) == 4 || line_block(i) == 5) && line_unit[i] != read_next[32 * line_lane(i) + line_slot(i)])
          fail($sformatf("lane %0d slot %0d: block %0d's line at %h, where NEXT read %h", line_lane(i), line_slot(i),
                         line_block(i), line_unit[i], read_next[32 * line_lane(i) + line_slot(i)]));
      check_end(block_offset + block_count, 32'h3);
    endtask

    // ---------------------------------------------------------------------------
    // APB read raced by a core reset

    // A read of ID with core_rst_n asserted for 40 ns at offsets from 20 to 50 ns after apb_psel rises (the start of
    // the setup phase at the pins), and at 30.6 ns. It completes with apb_pslverr, or returns the ID. After each
    // reset the registers answer again, and after every eighth the lanes come up and run the small case.
    task automatic test_reset_read_race();
      real offsets [$];
      int errors_seen;
      int values_seen;
      for (int k = 0; k <= 30; k++)
        offsets.push_back(20.0 + real'(k));
      offsets.push_back(30.6);
      load_case("small", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);
      start_traffic(beat_count, 0, 0);
      wait_all("small");
      errors_seen = 0;
      values_seen = 0;
      foreach (offsets[i]) begin
        logic [31:0] data;
        bit slave_error;
        bit completed;
        wait_apb_cycles(2);
        fork
          apb_access(1'b0, REG_ID, 32'h0, data, slave_error, completed);
          begin
            wait (apb_psel);
            #(offsets[i]);
            pulse_reset(1'b1, 1'b0, 40.0);
          end
        join
        if (!completed)
          fail($sformatf("ID read with core_rst_n asserted %0.1f ns after apb_psel rose does not complete",
                         offsets[i]));
        else if (slave_error)
          errors_seen++;
        else if (data == ID_VALUE)
          values_seen++;
        else
          fail($sformatf("ID read with core_rst_n asserted %0.1f ns after apb_psel rose returns %h without apb_pslverr",
                         offsets[i], data));

        // the block works again; every eighth reset and the last, it runs the small case
        apb_expect(REG_ID, ID_VALUE, '1, "ID after a core reset that raced a read");
        apb_expect(REG_CTRL, 32'h0, 32'h7, "CTRL after a core reset that raced a read");
        apb_write(REG_IRQ_ENABLE, 32'(i));
        apb_expect(REG_IRQ_ENABLE, 32'(i), 32'hFFF, "IRQ_ENABLE after a core reset that raced a read");
        if (i % 8 == 7 || i == offsets.size() - 1) begin
          source_restart();
          bring_up_again(case_page);
          start_traffic(beat_count, 0, 0);
          wait_all("small after a core reset that raced a read");
        end
      end
      note($sformatf("%0d reads raced by a core reset: %0d with apb_pslverr, %0d returned the ID", offsets.size(),
                     errors_seen, values_seen));
      check_end(block_offset + block_count, 32'h0);
    endtask

    // ---------------------------------------------------------------------------
    // Core reset alone from the start state

    // At power-on core_rst_n alone is asserted for 40 ns and apb_rst_n never, so that the apb_clk registers keep
    // their start state: random with +verilator+rand+reset+2, and in the gate-level runs. Software's first write
    // must be carried out as made, and no other access. An APB reset alone and both resets follow, each of 40 ns,
    // and the block then runs the small case.
    task automatic test_reset_start();
      reset_applied = 1'b0;
      core_rst_n = 1'b0;
      #(40.0);
      core_rst_n = 1'b1;
      reset_applied = 1'b1;
      note("core reset alone released, the APB side in its start state");
      wait_apb_cycles(4);
      apb_write(REG_IRQ_ENABLE, 32'hABC);
      apb_expect(REG_IRQ_ENABLE, 32'hABC, 32'hFFF, "IRQ_ENABLE written after a core reset alone");
      check_core_registers("after a core reset alone");

      // APB reset alone keeps the core's registers, both resets clear them
      wait_async_point(40.0);
      pulse_reset(1'b0, 1'b1, 40.0);
      apb_expect(REG_IRQ_ENABLE, 32'hABC, 32'hFFF, "IRQ_ENABLE after an APB reset alone");
      check_core_registers("after an APB reset alone");
      wait_async_point(40.0);
      pulse_reset(1'b1, 1'b1, 40.0);
      apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFF, "IRQ_ENABLE after both resets");
      check_core_registers("after both resets");

      // the block runs a case
      check_registers();
      load_case("small", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);
      start_traffic(beat_count, 20, 20);
      wait_all("small");
      check_end(block_offset + block_count, 32'h0);
    endtask

    // ---------------------------------------------------------------------------
    // String rate

    // Each group of 12 blocks gives blocks 0, 4 and 8 to one lane, 16 strings of one length each, and the other
    // lanes one empty string a block. The lane's status lines leave wr_* a fixed time after it ends a block, so the
    // cycles from the status line of its first block to that of its third are the lane's cycles for its second and
    // third blocks. They may exceed the rate table by STRING_BLOCK_SLACK a block. The span from the first block's
    // first beat at s_axis is shown as well, unchecked, since it holds the way from s_axis into the lane.
    localparam int STRING_BLOCK_SLACK = 4;

    task automatic time_string_groups(bit flagged);
      if (block_count % 12 != 0 || block_offset % 4 != 0)
        give_up($sformatf("the %s case is not in groups of 12 blocks from lane 0", case_name));
      for (int g = 0; g < block_count / 12; g++) begin
        int first;
        int length;
        longint rated;
        longint measured;
        longint whole;
        longint bound;
        first = 12 * g;
        for (int b = first; b < first + 12; b++)
          if (int'(status_mem[block_status[b]][63:32]) != (b % 4 == 0 ? 16 : 1))
            give_up($sformatf("%s block %0d holds %0d records", case_name, b, status_mem[block_status[b]][63:32]));
        axis_limit = block_first_beat[first + 12] - 1;
        axis_enable = 1'b1;
        wait_lines(0, first + 12, IDLE_LIMIT, $sformatf("%s group %0d", case_name, g));
        rated = longint'(rate_mem[first + 5]) + longint'(rate_mem[first + 9]);
        measured = status_cycle[block_status[first + 8]] - status_cycle[block_status[first]];
        whole = status_cycle[block_status[first + 8]] - block_start_cycle[first] + 1;
        bound = rated + 2 * STRING_BLOCK_SLACK;

        // string length from the record's payload bytes: the length's varint, the string and the BOOL
        length = int'(status_mem[block_status[first]][95:64]) / 16 - (flagged ? 1 : 0) - 1;
        if (length > 64)
          length--;
        note($sformatf("%s, %0d-byte strings: blocks 2 and 3 in %0d cycles, rate table %0d, bound %0d; 3 blocks from the first beat in %0d, rate table %0d",
                       case_name, length, measured, rated, bound, whole, rated + longint'(rate_mem[first + 1])));
        if (show_detail)
          for (int b = first; b < first + 12; b++)
            $display("  block %0d: first beat at cycle %0d, status line at %0d, rate table %0d", b,
                     block_start_cycle[b], status_cycle[block_status[b]], rate_mem[b + 1]);
        if (measured > bound)
          fail($sformatf("%s, %0d-byte strings: the lane's second and third blocks take %0d cycles, over the rate table's %0d plus %0d",
                         case_name, length, measured, rated, 2 * STRING_BLOCK_SLACK));
      end
    endtask

    task automatic test_string_rate();
      load_case("rate_text", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);
      axis_limit = 0;
      time_string_groups(1'b0);
      chain_case("rate_flag", 0, 0);
      axis_limit = 0;
      time_string_groups(1'b1);
      check_end(block_offset + block_count, 32'h0);
    endtask

    // ---------------------------------------------------------------------------
    // Write-path capacity

    // A record of four longs: a block of 16 records sends eight 64-byte lines and a status line. With wr_ready
    // held at 0 until ingest stands still, the lines of all four lanes fill the top. In the first
    // CAPACITY_WINDOW cycles with wr_ready at 1, wr_* must carry CAPACITY_BEATS beats or more: the interface's
    // capacities allow a beat a cycle (the descriptor port and wr_* both take a 64-byte line every two cycles),
    // less a start-up of four.
    localparam int CAPACITY_WINDOW = 120;
    localparam int CAPACITY_BEATS = 116;

    task automatic test_write_capacity();
      longint first_beat;
      int beats;
      load_case("capacity", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);
      start_traffic(beat_count, 0, 0);
      for (int round = 0; round < 2; round++) begin
        wr_hold = 1'b1;
        hold_until_full();
        wait (wr_ready == 1'b0);
        wr_hold = 1'b0;
        wait (wr_ready == 1'b1);
        first_beat = wr_beat_count;
        repeat (CAPACITY_WINDOW) @(posedge core_clk);
        #(0.1);
        beats = int'(wr_beat_count - first_beat);
        note($sformatf("round %0d: %0d wr_* beats in the first %0d cycles with wr_ready at 1 (at least %0d)", round,
                       beats, CAPACITY_WINDOW, CAPACITY_BEATS));
        if (beats < CAPACITY_BEATS)
          fail($sformatf("round %0d: wr_* carries %0d beats in the first %0d cycles after the top filled, fewer than %0d",
                         round, beats, CAPACITY_WINDOW, CAPACITY_BEATS));
        if (beats_accepted == beat_count)
          break;
      end
      wait_all("capacity");
      check_end(block_offset + block_count, 32'h0);
    endtask

    // ---------------------------------------------------------------------------
    // Copy arbiter traffic

    // Every lane busy with mixed records at full rate, then descriptor races that hold lines, then error blocks.
    // The copy arbiter's grant properties are checked by the assertions in rtx_merge. The bench reaches no signal
    // inside the design, so this test gives those assertions their traffic and checks the streams.
    task automatic test_copy_fairness();
      load_case("mixed", 1'b0, 0);
      bring_up(case_page, 1'b0, 1'b1);
      start_traffic(beat_count, 0, 0);
      wait_all("mixed");
      chain_case("mixed", 0, 0);
      descriptor_races(8);
      wait_all("mixed again");
      chain_case("errors", 0, 0);
      irq_allowed = 1'b1;
      error_case_checks("errors");
      irq_allowed = 1'b0;
    endtask

    // ---------------------------------------------------------------------------
    // Rate checks

    bit show_detail = 1'b0;

    // Time the full data lines of one strings block; returns the wander (largest minus smallest gap between
    // measured and predicted cycle) and adds the stretch from the first to the last timed line to the totals
    function automatic longint string_block(int b, bit show, inout longint total_bytes, inout longint total_measured,
                                            inout longint total_predicted, inout int timed_lines);
      logic [31:0] word;
      logic [31:0] value;
      int lane;
      int offsets_entry;
      int data_entry;
      int records;
      int byte_count;
      int offsets [$];
      longint start_cycle [$];
      longint predicted;
      longint difference;
      longint low;
      longint high;
      int first_byte;
      int last_byte;
      longint first_cycle;
      longint last_cycle;
      longint first_predicted;
      longint last_predicted;

      word = schema_mem[1 + 256 * case_page];
      lane = (b + block_offset) % 4;
      offsets_entry = lane * 32 + int'(word[25:22]);
      data_entry = lane * 32 + 16 + int'(word[17:14]);
      records = int'(status_mem[b + 1][63:32]);

      // the block's end offsets
      byte_count = 0;
      for (int i = entry_first[offsets_entry]; i >= 0; i = line_next[i])
        if (line_block(i) == b + block_offset)
          for (int k = 0; k < line_bytes(i); k++) begin
            value[8 * (byte_count % 4) +: 8] = line_mem[i][8 * k +: 8];
            byte_count++;
            if (byte_count % 4 == 0)
              offsets.push_back(int'(value));
          end
      if (offsets.size() != records + 1) begin
        fail($sformatf("strings block %0d: %0d offsets for %0d records", b, offsets.size(), records));
        return 0;
      end

      // rate-table cycle at which each string starts
      predicted = 0;
      for (int r = 0; r < records; r++) begin
        start_cycle.push_back(predicted);
        predicted += 1 + (offsets[r + 1] - offsets[r] + 15) / 16;
      end
      if (!show && predicted != longint'(rate_mem[b + 1]))
        fail($sformatf("strings block %0d: its string lengths give %0d cycles, rate.hex %0d", b, predicted,
                       rate_mem[b + 1]));

      // each full data line against the cycle of its last byte
      low = 0;
      high = 0;
      first_byte = -1;
      for (int i = entry_first[data_entry], k = 0; i >= 0; i = line_next[i]) begin
        int r;
        if (line_block(i) == b + block_offset) begin
          last_byte = 64 * k + 63;
          k++;
        end
        if (line_block(i) == b + block_offset && line_bytes(i) == 64) begin
          r = 0;
          while (r < records - 1 && offsets[r + 1] <= last_byte)
            r++;
          predicted = start_cycle[r] + 2 + (last_byte - offsets[r]) / 16;
          difference = line_cycle[i] - predicted;
          if (first_byte < 0) begin
            low = difference;
            high = difference;
            first_byte = last_byte;
            first_cycle = line_cycle[i];
            first_predicted = predicted;
          end
          if (difference < low)
            low = difference;
          if (difference > high)
            high = difference;
          last_cycle = line_cycle[i];
          last_predicted = predicted;
          timed_lines++;
          if (show)
            $display("  block %0d line %0d: string %0d of %0d bytes, rate table cycle %0d, left at cycle %0d, gap %0d",
                     b, k - 1, r, offsets[r + 1] - offsets[r], predicted, line_cycle[i], difference);
        end
      end
      if (first_byte < 0 || last_byte == first_byte)
        return 0;
      total_bytes += last_byte - first_byte;
      total_measured += last_cycle - first_cycle;
      total_predicted += last_predicted - first_predicted;
      return high - low;
    endfunction

    // With one block in flight, a full data line of the string slot leaves a fixed time after the lane retires
    // its last byte. The rate table puts byte j of string i at cycle 2 + j/16 plus the sum of 1 + ceil(L/16)
    // over the strings before i. Within a block the gap between measured and predicted cycle may only
    // wander by the jitter of the write path.
    localparam int STRING_JITTER = 12;

    task automatic check_string_rate();
      logic [31:0] word;
      longint total_bytes;
      longint total_measured;
      longint total_predicted;
      longint spread;
      longint worst_spread;
      int worst_block;
      int timed_lines;

      word = schema_mem[1 + 256 * case_page];
      if (word[31:28] != 4'd6 || word[27] || word[13:12] != 2'd1) begin
        fail("the strings case is not a one-string program, so its rate is not checked");
        return;
      end
      total_bytes = 0;
      total_measured = 0;
      total_predicted = 0;
      worst_spread = -1;
      worst_block = -1;
      timed_lines = 0;
      for (int b = 0; b < block_count; b++) begin
        spread = string_block(b, 1'b0, total_bytes, total_measured, total_predicted, timed_lines);
        if (spread > worst_spread) begin
          worst_spread = spread;
          worst_block = b;
        end
      end

      note($sformatf("%0d full string lines timed; the widest wander is %0d cycles, in block %0d", timed_lines,
                     worst_spread, worst_block));
      if (total_measured > 0) begin
        $display("FIGURE string_bytes_per_cycle %0.3f", real'(total_bytes) / real'(total_measured));
        note($sformatf("the rate table gives %0.3f string bytes per cycle over the same lines",
                       real'(total_bytes) / real'(total_predicted)));
      end
      if (timed_lines < 2 * block_count)
        fail($sformatf("only %0d full string lines to time", timed_lines));
      if (worst_spread > STRING_JITTER)
        fail($sformatf("string lines of block %0d wander %0d cycles from the rate table (at most %0d)", worst_block,
                       worst_spread, STRING_JITTER));
      if (show_detail && worst_block >= 0)
        void'(string_block(worst_block, 1'b1, total_bytes, total_measured, total_predicted, timed_lines));
    endtask

    // Every record of the frames case costs the same by the rate table, filled or not, so with one block in
    // flight the full lines of the record's last field leave one per 16 records at that cost. Within a block
    // the gap to the rate table may only wander by the jitter of the write path.
    task automatic check_record_rate();
      logic [31:0] word;
      int last;
      int slot;
      int timed_blocks;
      int worst_block;
      longint worst_spread;

      last = 255;
      while (last > 0 && schema_mem[1 + 256 * case_page + last] == 32'h0)
        last--;
      word = schema_mem[1 + 256 * case_page + last];
      if (word[31:28] != 4'd2 || word[27] || word[13:12] != 2'd1) begin
        fail("the frames program does not end its record with an int, so its rate is not checked");
        return;
      end
      slot = int'(word[25:22]);
      timed_blocks = 0;
      worst_block = -1;
      worst_spread = -1;
      for (int b = 0; b < block_count; b++) begin
        int entry;
        int records;
        int cost;
        int timed;
        int k;
        longint low;
        longint high;
        entry = ((b + block_offset) % 4) * 32 + slot;
        records = int'(status_mem[b + 1][63:32]);
        if (records == 0 || rate_mem[b + 1] % records != 0) begin
          fail($sformatf("frames block %0d: %0d records in %0d cycles of the rate table, not one cost a record", b,
                         records, rate_mem[b + 1]));
          continue;
        end
        cost = int'(rate_mem[b + 1]) / records;
        timed = 0;
        k = 0;
        low = 0;
        high = 0;
        for (int i = entry_first[entry]; i >= 0; i = line_next[i]) begin
          if (line_block(i) != b + block_offset)
            continue;
          if (line_bytes(i) == 64) begin
            longint difference;
            difference = line_cycle[i] - longint'(16 * (k + 1) * cost);
            if (timed == 0 || difference < low)
              low = difference;
            if (timed == 0 || difference > high)
              high = difference;
            timed++;
          end
          k++;
        end
        if (timed >= 2) begin
          timed_blocks++;
          if (high - low > worst_spread) begin
            worst_spread = high - low;
            worst_block = b;
          end
        end
      end

      note($sformatf("frames: %0d blocks of two or more full lines of slot %0d timed; widest wander %0d cycles, block %0d",
                     timed_blocks, slot, worst_spread, worst_block));
      if (timed_blocks < 3)
        fail($sformatf("only %0d frames blocks with two full lines to time", timed_blocks));
      if (worst_spread > STRING_JITTER)
        fail($sformatf("lines of frames block %0d wander %0d cycles from the rate table (at most %0d)", worst_block,
                       worst_spread, STRING_JITTER));
    endtask

  endclass

  Tests tests;

  // ---------------------------------------------------------------------------
  // Main

  // The watchdog is about twice a test's length, and far above it for tests with a seed
  function automatic longint test_watchdog_ns(string name);
    case (name)
      "workload": return 90000;
      "mixed": return 200000;
      "strings": return 80000;
      "nullable": return 40000;
      "errors": return 90000;
      "power": return 60000;
      "descriptors": return 80000;
      "reset_core": return 80000;
      "reset_apb": return 60000;
      "reset_min": return 180000;
      "stress": return 120000;
      "short": return 30000;
      "straddle": return 20000;
      "status_counts": return 60000;
      "reset_read_race": return 100000;
      "string_rate": return 120000;
      "write_capacity": return 60000;
      "copy_fairness": return 200000;
      "reset_start": return 60000;
      default: return 10000;
    endcase
  endfunction

  // Seed the generator from the seed and the test's name, so that a test draws the same in a run of its own
  function automatic void seed_test(int seed, string name);
    random_state = 32'h9E37_79B9 ^ 32'(seed) * 32'h0101_0101;
    for (int i = 0; i < name.len(); i++)
      random_state = random_state * 33 + 32'(name[i]);
    if (random_state == 0)
      random_state = 1;
  endfunction

  // A run may name several tests (+test=mixed,nullable); each starts from a power-on reset
  initial begin
    int seed;
    longint watchdog_ns;
    string names [$];
    int start;
    verdict = new;
    apb_master = new;
    tests = new;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("errors=%d", error_limit));
    tests.show_detail = $test$plusargs("detail");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int e = 0; e < ENTRIES; e++)
      versions[e] = 0;

    // split the list
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    watchdog_ns = 0;
    foreach (names[i])
      watchdog_ns += test_watchdog_ns(names[i]);
    fork
      begin
        #(watchdog_ns * 1.0);
        give_up($sformatf("watchdog: the run is still going after %0d ns", watchdog_ns));
      end
    join_none

    foreach (names[i]) begin
      test_name = names[i];
      seed_test(seed, test_name);
      if (i > 0)
        tests.restart_bench();
      if (test_name == "reset_start") begin
        tests.test_reset_start();
        continue;
      end
      tests.power_on_reset();
      note("reset released");
      tests.check_registers();
      case (test_name)
        "workload": tests.test_workload();
        "mixed": tests.test_mixed();
        "strings": tests.test_strings();
        "nullable": tests.test_nullable();
        "errors": tests.test_errors();
        "power": tests.test_power();
        "descriptors": tests.test_descriptors();
        "reset_core": tests.test_reset_core();
        "reset_apb": tests.test_reset_apb();
        "reset_min": tests.test_reset_min();
        "stress": tests.test_stress(seed);
        "short": tests.test_short();
        "straddle": tests.test_straddle();
        "status_counts": tests.test_status_counts();
        "reset_read_race": tests.test_reset_read_race();
        "string_rate": tests.test_string_rate();
        "write_capacity": tests.test_write_capacity();
        "copy_fairness": tests.test_copy_fairness();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      note("test done");
    end
    finish_run();
  end

endmodule

// Power-down four-state bench

`timescale 1ns/1ps

module powerdown_tb;

  import volute_rtx_tb_pkg::*;

  // clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  longint cycle = 0;

  always begin
    #0.555 core_clk = 1'b1;
    #0.556 core_clk = 1'b0;
  end

  always #5 apb_clk = ~apb_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ports
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic wr_valid;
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
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .wr_valid      (wr_valid),
    .wr_ready      (1'b1),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_last       (wr_last),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .pm_req        (pm_req),
    .pm_pgood      (pm_pgood),
    .pm_ack        (pm_ack),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (11'd0),
    .scan_out      (scan_out)
  );

  // rail_off, rail_on, load_schema_word, load_descriptor and top_flops, written for the netlists
  // by powerdown.py
  `include "powerdown_hooks.svh"

  // ---------------------------------------------------------------------------
  // Verdict

  int misses = 0;
  int unknown_flops = 0;

  task automatic miss(string message);
    misses++;
    if (misses <= 30)
      $display("POWERDOWN MISS at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endtask

  task automatic finish();
    if (unknown_flops > 0)
      miss($sformatf("%0d top flops turned unknown (the XFLOP lines)", unknown_flops));
    if (misses == 0)
      $display("POWERDOWN RESULT pass");
    else
      $display("POWERDOWN RESULT fail %0d misses", misses);
    $finish;
  endtask

  task automatic give_up(string message);
    misses++;
    $display("POWERDOWN MISS at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    report_entries();
    finish();
  endtask

  // ---------------------------------------------------------------------------
  // Case files, in the format of tests/gen_cases.py

  string case_folder = "tests/cases/power";
  logic [INPUT_BITS-1:0] input_mem [0:MAX_BEATS];
  logic [LINE_BITS-1:0] line_mem [0:MAX_LINES];
  logic [STATUS_BITS-1:0] status_mem [0:MAX_STATUS];
  logic [31:0] schema_mem [0:512];
  logic [31:0] sync_mem [0:4];
  logic [31:0] slots_mem [0:1];
  logic [63:0] meta_mem [0:8];
  int beat_count;
  int line_count;
  int status_count;
  int block_count;
  int case_page;
  logic [31:0] used_slots;
  logic [383:0] status_counts [0:MAX_STATUS];
  int block_status [0:MAX_STATUS];
  int line_next [0:MAX_LINES];
  int status_next [0:MAX_STATUS];
  int entry_first [ENTRIES];
  int entry_total [ENTRIES];
  int expect_index [ENTRIES];
  int received [ENTRIES];

  task automatic report_entries();
    for (int e = 0; e < ENTRIES; e++)
      if (expect_index[e] >= 0)
        $display("POWERDOWN entry %0d: %0d of %0d lines arrived", e, received[e], entry_total[e]);
  endtask

  task automatic load_case();
    int tail [ENTRIES];
    input_mem[0] = '1;
    line_mem[0] = '1;
    status_mem[0] = '1;
    schema_mem[0] = '1;
    sync_mem[0] = '1;
    slots_mem[0] = '1;
    meta_mem[0] = '1;
    $readmemh({case_folder, "/input.hex"}, input_mem);
    $readmemh({case_folder, "/lines.hex"}, line_mem);
    $readmemh({case_folder, "/status.hex"}, status_mem);
    $readmemh({case_folder, "/schema.hex"}, schema_mem);
    $readmemh({case_folder, "/sync.hex"}, sync_mem);
    $readmemh({case_folder, "/slots.hex"}, slots_mem);
    $readmemh({case_folder, "/meta.hex"}, meta_mem);
    if (&input_mem[0] || &line_mem[0] || &status_mem[0] || &schema_mem[0] || &sync_mem[0] || &slots_mem[0]
        || &meta_mem[0])
      give_up($sformatf("a case file is missing in %s", case_folder));
    beat_count = int'(input_mem[0]);
    line_count = int'(line_mem[0]);
    status_count = int'(status_mem[0]);
    block_count = int'(meta_mem[1]);
    case_page = int'(meta_mem[8][0]);
    used_slots = slots_mem[1];
    if (schema_mem[0] != 512 || meta_mem[4] != 64'(line_count) || meta_mem[5] != 64'(status_count)
        || meta_mem[6] != 64'(beat_count) || status_count != block_count || beat_count > MAX_BEATS
        || line_count > MAX_LINES || status_count > MAX_STATUS)
      give_up($sformatf("the case in %s does not agree with its meta.hex", case_folder));

    // count each block's lines by slot for its status line
    for (int i = 1; i <= status_count; i++) begin
      status_counts[i] = '0;
      block_status[int'(status_mem[i][31:0])] = i;
    end
    for (int i = 1; i <= line_count; i++) begin
      int index;
      int slot;
      index = block_status[int'(line_mem[i][543:512])];
      slot = int'(line_mem[i][555:551]);
      status_counts[index][12 * slot +: 12] = status_counts[index][12 * slot +: 12] + 12'd1;
    end

    // chain the lines of each lane and slot, and the status lines of each lane
    for (int e = 0; e < ENTRIES; e++) begin
      entry_first[e] = -1;
      entry_total[e] = 0;
      tail[e] = -1;
    end
    for (int i = 1; i <= line_count; i++) begin
      int e;
      e = int'(line_mem[i][557:556]) * 32 + int'(line_mem[i][555:551]);
      line_next[i] = -1;
      if (tail[e] < 0)
        entry_first[e] = i;
      else
        line_next[tail[e]] = i;
      tail[e] = i;
      entry_total[e]++;
    end
    for (int i = 1; i <= status_count; i++) begin
      int e;
      e = COLUMN_ENTRIES + int'(status_mem[i][145:144]);
      status_next[i] = -1;
      if (tail[e] < 0)
        entry_first[e] = i;
      else
        status_next[tail[e]] = i;
      tail[e] = i;
      entry_total[e]++;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      expect_index[e] = entry_first[e];
      received[e] = 0;
    end
    $display("POWERDOWN case %s: %0d blocks, %0d beats, %0d lines, page %0d", case_folder, block_count,
             beat_count, line_count, case_page);
  endtask

  // ---------------------------------------------------------------------------
  // APB master

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    read_data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      miss($sformatf("APB %s of %03h: apb_pready %b, apb_pslverr %b", write ? "write" : "read", address,
                     apb_pready, apb_pslverr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration

  // Descriptor of entry e: NEXT at the bench's own address of the entry, LEFT for every line
  function automatic logic [63:0] entry_descriptor(int e);
    return descriptor(version_start(e, 0), 22'(entry_total[e]));
  endfunction

  // Load both schema pages and the whole descriptor table straight into their SRAM models, to
  // keep the run short, then read a word of each back over APB to prove the layout.
  task automatic configure();
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] value;
    int e;
    for (int w = 0; w < 256; w++)
      load_schema_word(w, {schema_mem[1 + 2 * w + 1], schema_mem[1 + 2 * w]});
    for (e = 0; e < COLUMN_ENTRIES; e++)
      load_descriptor(e, entry_descriptor(e));
    for (int i = 0; i < 4; i++)
      apb_write(REG_SYNC0 + 12'(4 * i), sync_mem[1 + i]);
    for (int lane = 0; lane < 4; lane++) begin
      value = entry_descriptor(COLUMN_ENTRIES + lane);
      apb_write(entry_address(COLUMN_ENTRIES + lane), value[31:0]);
      apb_write(entry_address(COLUMN_ENTRIES + lane) + 12'd4, value[63:32]);
    end
    e = entry_first[0] >= 0 ? 0 : int'(line_mem[1][557:556]) * 32 + int'(line_mem[1][555:551]);
    apb_read(entry_address(e), low);
    apb_read(entry_address(e) + 12'd4, high);
    if ({high, low} !== entry_descriptor(e))
      give_up($sformatf("descriptor %0d reads %h over APB, loaded %h", e, {high, low}, entry_descriptor(e)));
    apb_read(REG_SCHEMA + 12'(8 * (128 * case_page + 1)), low);
    apb_read(REG_SCHEMA + 12'(8 * (128 * case_page + 1)) + 12'd4, high);
    if ({high, low} !== {schema_mem[1 + 256 * case_page + 3], schema_mem[1 + 256 * case_page + 2]})
      give_up($sformatf("schema word %0d reads %h over APB", 128 * case_page + 1, {high, low}));
    apb_write(REG_IRQ_ENABLE, 32'hFFF);
  endtask

  task automatic wait_pm_ack(logic level, int limit, string what);
    logic [31:0] state;
    logic [31:0] control;
    for (int i = 0; i < limit; i++) begin
      if (pm_ack === level)
        return;
      @(posedge core_clk);
    end
    apb_read(REG_STATE, state);
    apb_read(REG_CTRL, control);
    give_up($sformatf("%s: pm_ack is %b after %0d cycles, STATE %h, CTRL %h", what, pm_ack, limit, state, control));
  endtask

  // ---------------------------------------------------------------------------
  // Unknown-value checks

  // Top flops that may be unknown: those unknown when the clamps closed, less every flop seen known
  // since. A flop that is known once must never turn unknown again.
  logic [TOP_FLOPS_COUNT-1:0] may_be_unknown;
  bit watching = 1'b0;
  int unknown_at_close = 0;

  function automatic int refresh_unknown();
    int count;
    count = 0;
    for (int i = 0; i < TOP_FLOPS_COUNT; i++) begin
      if (top_flops[i] !== 1'bx)
        may_be_unknown[i] = 1'b0;
      if (may_be_unknown[i])
        count++;
    end
    return count;
  endfunction

  task automatic start_watching();
    may_be_unknown = '1;
    unknown_at_close = refresh_unknown();
    watching = 1'b1;
    $display("POWERDOWN watching %0d top flops and the top outputs; %0d flops are unknown at the clamp closing",
             TOP_FLOPS_COUNT, unknown_at_close);
  endtask

  // Control outputs, never unknown; data outputs, known whenever they are qualified
  wire [6:0] control_outputs = {s_axis_tready, wr_valid, wr_last, apb_pready, apb_pslverr, irq, pm_ack};

  always @(negedge core_clk) begin
    if (watching) begin
      if ((^(top_flops | may_be_unknown)) === 1'bx)
        for (int i = 0; i < TOP_FLOPS_COUNT; i++)
          if (top_flops[i] === 1'bx && !may_be_unknown[i]) begin
            unknown_flops++;
            $display("XFLOP %s at cycle %0d", top_flops_name(i), cycle);
            may_be_unknown[i] = 1'b1;
          end
      if ((^control_outputs) === 1'bx)
        miss($sformatf("a control output is unknown: s_axis_tready, wr_valid, wr_last, apb_pready, apb_pslverr, irq, pm_ack = %b",
                       control_outputs));
      if (wr_valid === 1'b1 && (^{wr_addr, wr_data, wr_strb}) === 1'bx)
        miss($sformatf("wr_* unknown with wr_valid: address %h, strobes %h", wr_addr, wr_strb));
      if (apb_pready === 1'b1 && (^apb_prdata) === 1'bx)
        miss($sformatf("apb_prdata %h unknown with apb_pready", apb_prdata));
      if (cycle % 64 == 0)
        void'(refresh_unknown());
    end
  end

  // ---------------------------------------------------------------------------
  // Input stream source

  bit source_enable = 1'b0;
  int position = 1;
  int beats_accepted = 0;

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      position = position + 1;
      beats_accepted = beats_accepted + 1;
    end
    if (s_axis_tvalid && s_axis_tready !== 1'b1) begin
      s_axis_tvalid <= 1'b1;
    end else if (source_enable && position <= beat_count) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= input_mem[position][255:0];
      s_axis_tkeep <= input_mem[position][287:256];
      s_axis_tlast <= input_mem[position][288];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Write stream sink, checked against the reference model's lines

  int lines_received = 0;
  int statuses_received = 0;
  longint last_progress = 0;
  bit first_half_held = 1'b0;
  logic [47:0] first_half_addr;
  logic [255:0] first_half_data;
  logic [31:0] first_half_strb;

  task automatic take_line(logic [47:0] address, logic [511:0] data, logic [63:0] strobes, int beats);
    logic [41:0] unit;
    int e;
    int index;
    logic [63:0] expected_strobes;
    logic [511:0] expected;
    unit = address[47:6];
    last_progress = cycle;
    e = int'(unit[31:24]);
    if (unit[41:32] != 0 || e >= ENTRIES) begin
      miss($sformatf("line written to %h, outside every buffer", address));
      return;
    end
    if (unit != version_start(e, 0) + 42'(received[e]))
      miss($sformatf("entry %0d line %0d at unit %h, expected %h", e, received[e], unit,
                     version_start(e, 0) + 42'(received[e])));
    index = expect_index[e];
    if (index < 0) begin
      miss($sformatf("entry %0d: line %0d, but the case has %0d", e, received[e] + 1, entry_total[e]));
      return;
    end
    if (e >= COLUMN_ENTRIES) begin
      expected = {status_counts[index], status_mem[index][127:0]};
      expected_strobes = '1;
      statuses_received++;
      expect_index[e] = status_next[index];
    end else begin
      expected = line_mem[index][511:0];
      expected_strobes = line_strobes(int'(line_mem[index][550:544]));
      lines_received++;
      expect_index[e] = line_next[index];
    end
    if (strobes !== expected_strobes || (data & strobe_bits(strobes)) !== (expected & strobe_bits(strobes)))
      miss($sformatf("entry %0d line %0d (block %0d): data or strobes differ from the model", e, received[e],
                     e >= COLUMN_ENTRIES ? int'(status_mem[index][31:0]) : int'(line_mem[index][543:512])));
    if (beats != ((e < COLUMN_ENTRIES && line_mem[index][550:544] <= 32) ? 1 : 2))
      miss($sformatf("entry %0d line %0d in %0d beats", e, received[e], beats));
    received[e]++;
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n && wr_valid === 1'b1) begin
      if (!first_half_held) begin
        if (wr_last)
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
          miss($sformatf("second beat at %h after a first beat at %h", wr_addr, first_half_addr));
        else
          take_line(first_half_addr, {wr_data, first_half_data}, {wr_strb, first_half_strb}, 2);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence

  int off_cycles = 100;
  bit keep_rail = 1'b0;
  string phase = "reset";

  always @(posedge core_clk)
    if (cycle % 1000 == 0 && cycle > 0)
      $display("POWERDOWN cycle %0d: %s, %0d of %0d beats in, %0d of %0d lines and %0d of %0d status lines out",
               cycle, phase, beats_accepted, beat_count, lines_received, line_count, statuses_received,
               status_count);

  initial begin
    logic [31:0] data;
    int old_page;
    void'($value$plusargs("case=%s", case_folder));
    void'($value$plusargs("off_cycles=%d", off_cycles));
    keep_rail = $test$plusargs("keep_rail");
    load_case();
    old_page = 1 - case_page;
    if (schema_mem[1 + 256 * case_page] == schema_mem[1 + 256 * old_page])
      give_up("the case's pages start with the same instruction");

    // reset, configure, and bring the lanes up on the other page
    #100.3;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    phase = "configuration";
    configure();
    phase = "first power-up";
    apb_write(REG_CTRL, CTRL_ENABLE | (old_page != 0 ? CTRL_PAGE : 32'h0));
    wait_pm_ack(1'b0, 4000, "first power-up");
    $display("POWERDOWN lanes up on page %0d at cycle %0d", old_page, cycle);

    // power down; the rail goes off once the clamps have closed
    phase = "power-down";
    pm_req = 1'b1;
    wait_pm_ack(1'b1, 4000, "power-down");
    start_watching();
    if (keep_rail)
      $display("POWERDOWN control run: the lane outputs stay driven");
    else
      rail_off();
    pm_pgood = 1'b0;
    phase = "rail off";
    $display("POWERDOWN clamps closed and rail off at cycle %0d", cycle);
    apb_write(REG_CTRL, CTRL_ENABLE | (case_page != 0 ? CTRL_PAGE : 32'h0));
    repeat (off_cycles) @(posedge core_clk);

    // power-good ends the unknown window, then the lanes come up on the case's page
    @(negedge core_clk);
    if (!keep_rail)
      rail_on();
    pm_pgood = 1'b1;
    phase = "power-up";
    $display("POWERDOWN power-good at cycle %0d, lane outputs driven by the lanes again", cycle);
    repeat (40) @(posedge core_clk);
    pm_req = 1'b0;
    wait_pm_ack(1'b0, 4000, "power-up");
    apb_read(REG_STATE, data);
    if (data[8:4] !== 5'h1F)
      miss($sformatf("STATE reads %h after the power-up, expected every lane reloaded and up", data));
    $display("POWERDOWN lanes up on page %0d at cycle %0d, reload done", case_page, cycle);

    // transpose the whole case
    phase = "traffic";
    last_progress = cycle;
    source_enable = 1'b1;
    while (lines_received < line_count || statuses_received < status_count) begin
      @(posedge core_clk);
      if (cycle - last_progress > 2000)
        give_up($sformatf("%0d of %0d lines and %0d of %0d status lines after 2000 idle cycles",
                          lines_received, line_count, statuses_received, status_count));
    end
    repeat (100) @(posedge core_clk);
    apb_read(REG_STATE, data);
    if (data[3:0] !== 4'hF)
      miss($sformatf("STATE reads %h at the end, expected every lane idle", data));
    $display("POWERDOWN FIGURE lines %0d of %0d, status lines %0d of %0d, top flops unknown at close %0d, now %0d",
             lines_received, line_count, statuses_received, status_count, unknown_at_close, refresh_unknown());
    finish();
  end

  // watchdog
  initial begin
    #400000;
    give_up("watchdog: the run is still going after 400 us");
  end

endmodule

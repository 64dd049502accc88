// Output buffer and write stream

module rtx_outbuf #(
  parameter int StagingLines = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lanes_live,

  // line grants and decisions
  output logic         column_enable,
  output logic         room,
  input  logic         line_valid,
  input  logic [1:0]   line_lane,
  input  logic [4:0]   line_slot,
  input  logic [6:0]   line_bytes,
  input  logic         line_status,
  input  logic [6:0]   line_place,
  input  logic         line_second,
  input  logic [3:0]   lane_blocked,
  output logic         decision_valid,
  output logic [1:0]   decision_lane,
  output logic         decision_accept,
  output logic         decision_second,
  output logic         retry_all,

  // line words into staging
  output logic         write_bank,
  input  logic         stage_write,
  input  logic         stage_second,
  input  logic         stage_bank,
  input  logic [5:0]   stage_index,
  input  logic [255:0] word_data,
  input  logic         count_bump,
  input  logic [6:0]   count_key,
  input  logic [3:0]   count_first,
  input  logic [3:0]   count_second,

  // write stream
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [47:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_strb,
  output logic         wr_last,

  // APB access to descriptors
  input  logic         desc_start,
  input  logic         desc_write,
  input  logic         desc_status,
  input  logic [6:0]   desc_index,
  input  logic [63:0]  desc_write_data,
  output logic         desc_done,
  output logic [63:0]  desc_read_data,

  // held lines
  output logic [3:0]   line_held_event,
  output logic [3:0]   status_held_event,
  output logic [31:0]  held,

  input  logic         merge_empty,
  output logic         outbuf_empty
);

  localparam int IndexWidth = $clog2(StagingLines);

  logic flush;
  logic phase;

  // ------------------------------------------------------ descriptor pipeline

  // The descriptor port alternates: column line reads and APB accesses in
  // even cycles, write-backs in odd cycles. A column line is looked up in an
  // odd cycle, so its decision in stage D falls in an even cycle, the only
  // cycle in which an APB write can land on its entry after the read. Status
  // lines use their own registers and are looked up in any cycle. A lane's
  // two look-ups in flight may be for one slot, and the second then takes
  // the entry from the first one's write-back in stage D.
  logic         apb_pending;
  logic         apb_slot;
  logic         apb_read_issued;
  logic         apb_write_now;
  logic [7:0]   apb_key;
  logic         table_read;
  logic         table_write;
  logic [6:0]   table_address;
  logic [63:0]  table_write_data;
  logic [63:0]  table_read_data;
  logic [3:0][63:0] status_desc;

  logic         m_valid;
  logic [1:0]   m_lane;
  logic [4:0]   m_slot;
  logic [6:0]   m_bytes;
  logic         m_status;
  logic [7:0]   m_key;
  logic [6:0]   m_place;
  logic         m_second;

  logic         d_valid;
  logic [1:0]   d_lane;
  logic [4:0]   d_slot;
  logic [6:0]   d_bytes;
  logic         d_status;
  logic [7:0]   d_key;
  logic [63:0]  d_read;
  logic [63:0]  d_value;
  logic         d_held;
  logic         d_empty;
  logic [63:0]  m_read;
  logic [6:0]   d_place;
  logic         d_second;
  logic         d_cancel;

  logic         w_valid;
  logic [1:0]   w_lane;
  logic [4:0]   w_slot;
  logic [6:0]   w_bytes;
  logic         w_status;
  logic [6:0]   w_key;
  logic         w_accept;
  logic [63:0]  w_value;
  logic [41:0]  w_next;
  logic [6:0]   w_place;
  logic         w_cancel;
  logic         status_busy;
  logic         column_update;
  logic         bypass_valid;
  logic [6:0]   bypass_key;
  logic [63:0]  bypass_value;
  logic         bypass_empty;

  logic [3:0]   held_flag;
  logic [3:0][4:0] held_slot;

  logic         m_clk;
  logic         d_clk;
  logic         w_clk;
  logic         access_clk;
  logic [IndexWidth:0] unread;

  assign flush = !lanes_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Hold an APB access until its even slot, which no grant takes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pending <= 1'b0;
    end else if (desc_start) begin
      apb_pending <= 1'b1;
    end else if (apb_slot) begin
      apb_pending <= 1'b0;
    end
  end

  // An APB write to a status descriptor also waits while a status line reads
  // or writes its register, so that the two never meet
  assign status_busy   = (m_valid && m_status) || (w_valid && w_status);
  assign apb_slot      = apb_pending && !phase && !(line_valid && !line_status) &&
                         !(desc_write && desc_status && status_busy);
  assign apb_write_now = apb_slot && desc_write;
  assign apb_key       = desc_status ? {1'b1, 5'd0, desc_index[1:0]} : {1'b0, desc_index};

  // Start a look-up only when its line will find a place among the accepted
  // lines. Lines already in the top still leave when the lanes go down.
  assign column_enable = phase && !apb_pending;
  assign room          = 32'(unread) + 32'(line_valid) + 32'(m_valid) + 32'(d_valid) + 32'(w_valid) <
                         StagingLines;

  // Read the entry of a granted line, or serve APB
  assign column_update    = w_valid && w_accept && !w_status;
  assign table_read       = (line_valid && !line_status) || (apb_slot && !desc_write && !desc_status);
  assign table_write      = column_update || (apb_write_now && !desc_status);
  assign table_address    = apb_slot ? desc_index : (column_update ? w_key : {line_lane, line_slot});
  assign table_write_data = apb_slot ? desc_write_data : w_value;

  mem_descriptor u_table (
    .clk        (clk),
    .read       (table_read),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // Write the status descriptors. They are core registers, so a core reset
  // clears them.
  logic [63:0] status_write_data;

  assign status_write_data = (apb_write_now && desc_status) ? desc_write_data : w_value;

  for (genvar lane = 0; lane < 4; lane++) begin : g_status
    logic        apb_hit;
    logic        line_hit;
    logic        status_clk;
    logic [63:0] stored;

    assign apb_hit  = apb_write_now && desc_status && desc_index[1:0] == 2'(lane);
    assign line_hit = w_valid && w_accept && w_status && w_lane == 2'(lane);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (apb_hit || line_hit || !rst_n),
      .test_enable (scan_en),
      .gclk        (status_clk)
    );

    always_ff @(posedge status_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= status_write_data;
      end
    end

    assign status_desc[lane] = stored;
  end

  // Stage M: the table's read data arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= line_valid;
    end
  end

  clock_gate u_m_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gclk        (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_lane   <= line_lane;
    m_slot   <= line_status ? 5'd0 : line_slot;
    m_bytes  <= line_bytes;
    m_status <= line_status;
    m_key    <= line_status ? {1'b1, 5'd0, line_lane} : {1'b0, line_lane, line_slot};
    m_place  <= line_place;
    m_second <= line_second;
  end

  assign m_read = m_status ? status_desc[m_lane] : table_read_data;

  // Stage D: register the entry before using it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= m_valid;
    end
  end

  clock_gate u_d_gate (
    .clk         (clk),
    .enable      (m_valid),
    .test_enable (scan_en),
    .gclk        (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_lane   <= m_lane;
    d_slot   <= m_slot;
    d_bytes  <= m_bytes;
    d_status <= m_status;
    d_key    <= m_key;
    d_place  <= m_place;
    d_second <= m_second;
    d_read   <= m_read;
    d_empty  <= (m_read[63:42] == 22'd0);
  end

  // Decide with an APB write landing in this cycle, or else with the column
  // write-back of the cycle before, since the entry was read ahead of both.
  // A lane's second line in flight is cancelled when the first was held, and
  // reads again after it.
  always_comb begin
    if (apb_write_now && apb_key == d_key) begin
      d_value = desc_write_data;
      d_held  = (desc_write_data[63:42] == 22'd0);
    end else if (bypass_valid && {1'b0, bypass_key} == d_key) begin
      d_value = bypass_value;
      d_held  = bypass_empty;
    end else begin
      d_value = d_read;
      d_held  = d_empty;
    end
  end

  assign d_cancel = d_second && lane_blocked[d_lane];

  // Stage W: write back, decide and hand the line to staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= d_valid;
    end
  end

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (scan_en),
    .gclk        (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_lane   <= d_lane;
    w_slot   <= d_slot;
    w_bytes  <= d_bytes;
    w_status <= d_status;
    w_key    <= d_key[6:0];
    w_accept <= !d_held && !d_cancel;
    w_cancel <= d_cancel;
    w_value  <= {d_value[63:42] - 22'd1, d_value[41:0] + 42'd1};
    w_next   <= d_value[41:0];
    w_place  <= d_place;
  end

  // Keep each column write-back for one cycle, for a look-up of the same
  // entry that read the table as it was written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= column_update;
    end
  end

  always_ff @(posedge clk) begin
    if (column_update) begin
      bypass_key   <= w_key;
      bypass_value <= w_value;
      bypass_empty <= (w_value[63:42] == 22'd0);
    end
  end

  // Tell the merger in stage D, so that the lane's next line can be looked
  // up in the next cycle
  assign decision_valid  = d_valid;
  assign decision_lane   = d_lane;
  assign decision_accept = !d_held;
  assign decision_second = d_second;
  assign retry_all       = apb_write_now;

  // Report held lines. HELD shows column lines only.
  always_comb begin
    line_held_event   = '0;
    status_held_event = '0;
    if (w_valid && !w_accept && !w_cancel) begin
      if (w_status) begin
        status_held_event[w_lane] = 1'b1;
      end else begin
        line_held_event[w_lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_flag <= '0;
      held_slot <= '0;
    end else if (w_valid && !w_cancel) begin
      held_flag[w_lane] <= !w_accept && !w_status;
      if (!w_accept && !w_status) begin
        held_slot[w_lane] <= w_slot;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_held
    assign held[8*lane +: 8] = {held_flag[lane], 2'd0, held_slot[lane]};
  end

  // Complete APB accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_read_issued <= 1'b0;
      desc_done       <= 1'b0;
    end else begin
      apb_read_issued <= apb_slot && !desc_write;
      desc_done       <= apb_read_issued || apb_write_now;
    end
  end

  clock_gate u_apb_gate (
    .clk         (clk),
    .enable      (apb_read_issued),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    desc_read_data <= desc_status ? status_desc[desc_index[1:0]] : table_read_data;
  end

  // -------------------------------------------------------------- line counts

  // Count the lines of each lane and slot since the lane's last status line,
  // with one shared incrementer, since at most one word is staged a cycle. A
  // column line is counted when its word 0 is staged, and a status line
  // copies its lane's counts into its two words and clears them with its
  // word 1. Every line staged ahead of a status line leaves ahead of it, held
  // or not, so the counts need not wait for the descriptors. Lines that are
  // in the top when the lanes go down still leave and are counted, so that a
  // status line among them gets its own block's counts.
  logic [3:0][383:0]  lane_counts;
  logic [127:0]       count_select;
  logic [11:0]        count_read;
  logic [11:0]        count_write;
  logic               lost_clear;
  logic [255:0]       count_data;
  logic [255:0]       staging_data;

  // Clear every count once the lanes are down and the top holds no line.
  // What is left then belongs to lost blocks, whose lines came after their
  // lane's last status line. The lanes stay down until the top is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_clear <= 1'b0;
    end else begin
      lost_clear <= flush && merge_empty && outbuf_empty;
    end
  end

  // A status line's word 1 clears its lane's counts, in a cycle that stages
  // no other word
  assign count_select = count_bump ? (128'd1 << count_key) : 128'd0;

  always_comb begin
    count_read = '0;
    for (int e = 0; e < 128; e++) begin
      count_read = count_read | ({12{count_select[e]}} & lane_counts[e / 32][12 * (e % 32) +: 12]);
    end
  end

  assign count_write = count_bump ? count_read + 12'd1 : 12'd0;

  for (genvar e = 0; e < 128; e++) begin : g_count
    logic        count_clk;
    logic [11:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_select[e] || count_second[e / 32] || lost_clear || !rst_n),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    // Keep the count inverted, since the scan flops have only an inverted
    // output and the selects below then need no inverter for each bit
    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        stored <= '1;
      end else begin
        stored <= ~count_write;
      end
    end

    assign lane_counts[e / 32][12 * (e % 32) +: 12] = ~stored;
  end

  // Place the counts in the status line's words: slots 0 to 10 in the upper
  // half of word 0, the rest in word 1
  always_comb begin
    count_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      count_data = count_data |
                   ({256{count_first[lane]}} & {lane_counts[lane][127:0], 128'd0}) |
                   ({256{count_second[lane]}} & lane_counts[lane][383:128]);
    end
  end

  assign staging_data = word_data | count_data;

  // ------------------------------------------------------------------ staging

  // A line's two words sit at the same index in the two memories. Word 0
  // goes to the memory that is not being read, and word 1 to the other one.
  // A line of at most 32 bytes leaves as its first word alone.
  //
  // Reads take a line's words one after the other, and each line starts in
  // the memory that was read last, so that the reads follow the pattern 0,
  // 1, 1, 0. A word 0 staged in one cycle then has a word 1 that the merger
  // copies two cycles later land in the memory that is not read in that
  // cycle. A line whose word 1 comes first is put back in order before
  // the write stream. A read still gives way to a word 1 that needs its
  // memory, which the pattern makes rare.
  typedef struct packed {
    logic [41:0] next;
    logic [6:0]  bytes;
    logic        status;
    logic        single;
    logic        bank0;
    logic [5:0]  index;
  } line_info_t;

  typedef struct packed {
    logic [47:0] address;
    logic [31:0] strobes;
    logic        last;
  } beat_info_t;

  line_info_t              info [StagingLines];
  line_info_t              issue_info;
  logic [IndexWidth-1:0]   write_index;
  logic [IndexWidth-1:0]   issue_index;
  logic                    issue_second;
  logic                    issue_swap;
  logic                    start_swap;
  logic                    start_bank;
  logic                    last_bank;
  logic                    issue_word;
  logic                    issue_bank;
  logic                    issue_single;
  logic                    issue;
  logic                    issue_ready;
  logic                    issue_pending;
  logic                    read_yield;
  logic                    issued_line;
  logic [1:0]              issue_order;
  logic [1:0]              load_order;
  logic [31:0]             issue_strobes;
  beat_info_t              issue_beat;
  beat_info_t              flight_beat;
  logic [1:0]              flight_order;
  logic                    in_flight;
  logic                    in_flight_bank;
  logic [255:0]            bank0_data;
  logic [255:0]            bank1_data;
  logic [255:0]            arriving;
  logic                    head_valid;
  logic [255:0]            head_data;
  logic                    head_free;
  logic                    load;
  logic                    load_arriving;
  logic [1:0]              load_spare;
  logic [1:0]              spare_match;
  logic                    arriving_match;
  logic [255:0]            load_data;
  beat_info_t              load_beat;
  logic [1:0]              spare_valid;
  logic [1:0]              spare_load;
  logic [1:0][255:0]       spare;
  beat_info_t              spare_beat [2];
  logic [1:0][1:0]         spare_order;
  logic [2:0]              occupancy;
  logic                    accept_line;
  logic                    incoming_second;
  logic                    head_clk;
  logic                    flight_clk;

  assign accept_line = w_valid && w_accept;

  // Start a line in the memory read last, or in the other one when a word 1
  // needs that memory in this cycle. Choose the memories without the write
  // stream's ready, which reaches only the read enables. The one-word flag
  // of an entry is not reset, so it is used only while a line waits there.
  assign incoming_second = stage_write && stage_second;
  assign issue_pending   = (unread != (IndexWidth+1)'(issued_line));
  assign start_bank      = incoming_second ? !stage_bank : last_bank;
  assign start_swap      = issue_pending && !issue_single && (start_bank != issue_info.bank0);
  assign issue_word      = issue_second ? !issue_swap : start_swap;
  assign issue_bank      = issue_info.bank0 ^ issue_word;
  assign read_yield      = incoming_second && (stage_bank == issue_bank);
  assign write_bank      = stage_second ? stage_bank : !issue_bank;

  mem_staging u_bank0 (
    .clk        (clk),
    .read       (issue && !issue_bank),
    .write      (stage_write && !write_bank),
    .address    ((!issue_bank && !read_yield) ? issue_info.index : stage_index),
    .write_data (staging_data),
    .read_data  (bank0_data)
  );

  mem_staging u_bank1 (
    .clk        (clk),
    .read       (issue && issue_bank),
    .write      (stage_write && write_bank),
    .address    ((issue_bank && !read_yield) ? issue_info.index : stage_index),
    .write_data (staging_data),
    .read_data  (bank1_data)
  );

  // Keep each accepted line's address, size and staging place
  for (genvar i = 0; i < StagingLines; i++) begin : g_info
    logic       info_clk;
    line_info_t stored;
    logic       stored_bank0;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept_line && write_index == IndexWidth'(i)),
      .test_enable (scan_en),
      .gclk        (info_clk)
    );

    // Keep the one-word flag with the line, since the read enables wait on it
    always_ff @(posedge info_clk) begin
      stored <= {w_next, w_bytes, w_status, !w_status && (w_bytes <= 7'd32), w_place};
    end

    // Reset the bank bit, because a line's first word is staged opposite the entry at the
    // read index, which may not have been written since reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored_bank0 <= 1'b0;
      end else if (accept_line && write_index == IndexWidth'(i)) begin
        stored_bank0 <= w_place[6];
      end
    end

    assign info[i] = {stored.next, stored.bytes, stored.status, stored.single, stored_bank0, stored.index};
  end

  // Look up the line when its word is read, and carry the beat's address
  // and strobes with the word, so the memory's read data meets only a
  // multiplexer before the stream registers. Bytes without a strobe carry
  // no meaning.
  assign issue_info   = info[issue_index];
  assign issue_single = issue_info.single;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      issue_strobes[k] = issue_info.status || (7'(k) + (issue_word ? 7'd32 : 7'd0) < issue_info.bytes);
    end
  end

  assign issue_beat = {issue_info.next, issue_word, 5'd0, issue_strobes, issue_word || issue_single};

  // Read a word only when the head and the two spares will have room for it
  // however the write stream's ready falls in the next cycle. The line
  // counts take a finished line off one cycle late, and the read check
  // allows for it.
  assign occupancy   = 3'(head_valid) + 3'(spare_valid[0]) + 3'(spare_valid[1]) + 3'(in_flight) -
                       3'(head_valid && wr_ready);
  assign issue_ready = issue_pending && (occupancy <= 3'd2);
  assign issue       = issue_ready && !read_yield;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index    <= '0;
      issue_index    <= '0;
      issue_second   <= 1'b0;
      issue_swap     <= 1'b0;
      last_bank      <= 1'b0;
      issue_order    <= '0;
      unread         <= '0;
      issued_line    <= 1'b0;
      in_flight      <= 1'b0;
      in_flight_bank <= 1'b0;
    end else begin
      in_flight      <= issue;
      in_flight_bank <= issue_bank;
      if (accept_line) begin
        write_index <= write_index + 1'b1;
      end
      if (issue) begin
        last_bank <= issue_bank;
        if (issue_second || issue_single) begin
          issue_second <= 1'b0;
          issue_index  <= issue_index + 1'b1;
          issue_order  <= issue_order + (issue_single ? 2'd1 : 2'd2);
        end else begin
          issue_second <= 1'b1;
          issue_swap   <= start_swap;
        end
      end
      issued_line <= issue && (issue_second || issue_single);
      unread      <= unread + (IndexWidth+1)'(accept_line) - (IndexWidth+1)'(issued_line);
    end
  end

  // Tag each word with its place in the stream
  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_beat  <= issue_beat;
    flight_order <= issue_order + 2'(issue_word);
  end

  // Drive the write stream from registers, in stream order: the head takes
  // the spare or the arriving word whose tag is next. A word that is not
  // next waits in a spare. Both keep their word inverted, since the scan
  // flops have only an inverted output, which then drives the port and the
  // select without an inverter for each bit.
  assign arriving       = in_flight_bank ? bank1_data : bank0_data;
  assign head_free      = !head_valid || wr_ready;
  assign spare_match[0] = spare_valid[0] && (spare_order[0] == load_order);
  assign spare_match[1] = spare_valid[1] && (spare_order[1] == load_order);
  assign arriving_match = in_flight && (flight_order == load_order);
  assign load           = head_free && ((|spare_match) || arriving_match);
  assign load_spare     = {2{head_free}} & spare_match;
  assign load_arriving  = head_free && !(|spare_match) && arriving_match;
  assign load_data      = spare_match[0] ? spare[0] : (spare_match[1] ? spare[1] : arriving);
  assign load_beat      = spare_match[0] ? spare_beat[0] : (spare_match[1] ? spare_beat[1] : flight_beat);

  // Put an arriving word that does not go to the head in the first spare
  // that is free after this cycle
  always_comb begin
    spare_load = 2'b00;
    if (in_flight && !load_arriving) begin
      if (!spare_valid[0] || load_spare[0]) begin
        spare_load[0] = 1'b1;
      end else begin
        spare_load[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= '0;
      load_order  <= '0;
    end else begin
      if (head_free) begin
        head_valid <= load;
      end
      if (load) begin
        load_order <= load_order + 2'd1;
      end
      spare_valid <= (spare_valid & ~load_spare) | spare_load;
    end
  end

  // Clear the stream's registers in reset, so that no output is unknown
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_data <= '1;
      wr_addr   <= '0;
      wr_strb   <= '0;
      wr_last   <= 1'b0;
    end else begin
      head_data <= ~load_data;
      wr_addr   <= load_beat.address;
      wr_strb   <= load_beat.strobes;
      wr_last   <= load_beat.last;
    end
  end

  assign wr_data = ~head_data;

  for (genvar k = 0; k < 2; k++) begin : g_spare
    logic         spare_clk;
    logic [255:0] stored;
    beat_info_t   stored_beat;
    logic [1:0]   stored_order;

    clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load[k]),
      .test_enable (scan_en),
      .gclk        (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      stored       <= ~arriving;
      stored_beat  <= flight_beat;
      stored_order <= flight_order;
    end

    assign spare[k]       = ~stored;
    assign spare_beat[k]  = stored_beat;
    assign spare_order[k] = stored_order;
  end

  assign wr_valid = head_valid;

  assign outbuf_empty = !line_valid && !m_valid && !d_valid && !w_valid && (unread == '0) &&
                        !head_valid && !(|spare_valid) && !in_flight;

  // Check that a word is never put where another waits
  always_ff @(posedge clk) begin
    if (rst_n && in_flight && !load_arriving) begin
      assert (!(spare_valid[0] && !load_spare[0] && spare_valid[1] && !load_spare[1]));
    end
  end

endmodule

// Lane line merger

module rtx_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              lanes_live,

  // lane outputs, after the clamps
  input  logic [3:0]        out_valid,
  output logic [3:0]        out_ready,
  input  logic [3:0][127:0] out_data,
  input  logic [3:0][1:0]   out_beat,
  input  logic [3:0][4:0]   out_slot,
  input  logic [3:0][6:0]   out_bytes,
  input  logic [3:0]        out_last,
  input  logic [3:0]        out_status,
  input  logic [3:0]        sts_idle,
  input  logic [3:0]        sts_reload_done,
  input  logic [3:0]        sts_block_end,
  input  logic [3:0]        sts_error,

  // registered lane state
  output logic [3:0]        lane_idle,
  output logic [3:0]        lane_reload_done,
  output logic [3:0]        block_error_event,
  output logic [3:0]        status_arrived,

  // look-ups to the output buffer
  input  logic              column_enable,
  input  logic              room,
  output logic              line_valid,
  output logic [1:0]        line_lane,
  output logic [4:0]        line_slot,
  output logic [6:0]        line_bytes,
  output logic              line_status,
  output logic [6:0]        line_place,
  output logic              line_second,

  // descriptor decisions
  input  logic              decision_valid,
  input  logic [1:0]        decision_lane,
  input  logic              decision_accept,
  input  logic              decision_second,
  input  logic              retry_all,
  output logic [3:0]        lane_blocked,

  // words into staging
  input  logic              write_bank,
  output logic              stage_write,
  output logic              stage_second,
  output logic              stage_bank,
  output logic [5:0]        stage_index,
  output logic [255:0]      word_data,
  output logic              count_bump,
  output logic [6:0]        count_key,
  output logic [3:0]        count_first,
  output logic [3:0]        count_second,

  output logic              merge_empty
);

  // a staged line waiting for its look-up
  typedef struct packed {
    logic [4:0] slot;
    logic [6:0] bytes;
    logic       status;
    logic [3:0] entry;
    logic       bank0;
  } staged_t;

  logic flush;

  logic [3:0]          block_end_seen;
  logic [3:0]          error_seen;

  // beats by position
  logic [3:0][5:0][127:0] position_data;
  logic [3:0][5:0]        position_valid;
  logic [3:0][4:0]        head_slot;
  logic [3:0][6:0]        head_bytes;
  logic [3:0]             head_status;
  logic [3:0][1:0]        copy_pair;
  logic [3:0][1:0]        build_pair;

  // a line whose word 0 is staged and word 1 not yet
  logic [3:0]             building;
  logic [3:0][4:0]        build_slot;
  logic [3:0][6:0]        build_bytes;
  logic [3:0]             build_status;
  logic [3:0][3:0]        build_entry;
  logic [3:0]             build_bank;
  logic [3:0][3:0]        next_entry;

  // staged lines of each lane, oldest first
  logic [3:0][2:0]        queued;
  staged_t                queue_head [4];

  logic [3:0] transfer;
  logic [3:0] word0_ready;
  logic [3:0] word1_ready;
  logic [3:0] two_words;
  logic [3:0] copy_request;
  logic [3:0] copy_first;
  logic [3:0] copy_second;
  logic [3:0][1:0] flights;
  logic [3:0] blocked;
  logic [3:0] waiting;
  logic [3:0] decided;
  logic [3:0] lookup_request;
  logic [3:0] lookup_staged;
  logic [3:0] column_ready;
  logic [3:0] status_ready;

  // copy arbiter
  logic [1:0]      copy_last;
  logic [3:0]      copy_favoured;
  logic [3:0]      copy_opening;
  logic [3:0][3:0] copy_passed_by;
  logic [3:0]      copy_eligible;
  logic [3:0]      copy_choice;
  logic            copy_grant;
  logic [1:0]      copy_lane;
  logic [3:0]      copy_vector;
  logic            copy_clk;

  // look-up arbiter
  logic [1:0]      lookup_last;
  logic [3:0]      lookup_favoured;
  logic [3:0][3:0] lookup_passed_by;
  logic [3:0]      lookup_eligible;
  logic [3:0]      lookup_choice;
  logic            lookup_grant;
  logic [1:0]      lookup_lane;
  logic [3:0]      lookup_vector;
  logic            lookup_clk;

  // word transfer
  logic [3:0] word0_grant;
  logic [3:0] word1_grant;
  logic [3:0][5:0] select_position;
  logic [3:0] head_wide;
  logic [3:0] build_wide;

  assign flush = !lanes_live;

  function automatic logic [1:0] pair_after(input logic [1:0] pair);
    return (pair == 2'd2) ? 2'd0 : pair + 2'd1;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         build_clk;
    logic [2:0][4:0] kept_slot;
    logic [2:0][6:0] kept_bytes;
    logic [2:0]   kept_status;
    logic [1:0]   fill_pair;
    logic [1:0]   fill_next;
    logic [2:0]   place;
    logic [2:0]   place_next;
    logic [2:0]   freed;
    logic [2:0]   freed_next;
    logic [2:0]   filled_next;
    logic         held_back;
    logic         one_pair;
    logic [4:0]   line_slot_kept;
    logic [6:0]   line_bytes_kept;
    logic         line_status_kept;
    logic [3:0]   line_entry_kept;
    logic         line_bank_kept;
    logic [1:0]   expected;
    logic [1:0]   expected_next;
    logic         line_open;
    logic         build_open;
    logic         drop_line;
    logic [5:0]   loadable;
    logic [5:0]   arriving;
    logic [5:0]   position_next;
    logic [5:0]   freeing;
    logic [5:0]   freeing_next;
    logic [5:0]   dropping;
    logic         push;
    logic         pop;
    logic         queue_room;
    logic         build_start;
    staged_t      push_entry;
    staged_t      queue_entry [4];
    logic [1:0]   queue_start;
    logic [2:0]   unasked;

    // Register each beat straight into its position. The positions form a
    // ring of three pairs, each holding a word, and a line starts in the pair
    // after the last one used, so a line of one word leaves the next pair to
    // the line after it. The lane's order gives the beat: beat 0 after a last
    // beat, else the one after the last beat. out_ready for the next cycle is
    // set only when the beat's position will be empty or copied then, so no
    // beat is lost or repeated.
    assign transfer[lane] = out_valid[lane] && out_ready[lane];
    assign freeing        = {{2{freed[2]}}, {2{freed[1]}}, {2{freed[0]}}};
    assign loadable       = ~position_valid[lane] | freeing;
    assign place          = {expected[1] ? pair_after(fill_pair) : fill_pair, expected[0]};
    assign arriving       = transfer[lane] ? (6'b000001 << place) : 6'b000000;
    assign expected_next  = (flush || (transfer[lane] && out_last[lane])) ? 2'd0 :
                            (transfer[lane] ? expected + 2'd1 : expected);
    assign fill_next      = !(transfer[lane] && out_last[lane] && !drop_line) ? fill_pair :
                            expected[1] ? pair_after(pair_after(fill_pair)) : pair_after(fill_pair);
    assign place_next     = {expected_next[1] ? pair_after(fill_next) : fill_next, expected_next[0]};

    // Drop the line that was only partly in the top when the lanes go down,
    // and its word 0 if that is in staging already. A word 0 copied in the
    // cycle of the drop is dropped in the next.
    assign drop_line = flush && line_open;
    assign dropping  = drop_line ? ((6'b000011 << {fill_pair, 1'b0}) |
                                    ((expected == 2'd3) ? (6'b000001 << {pair_after(fill_pair), 1'b0}) : 6'b0)) :
                                   6'b0;

    assign position_next = (position_valid[lane] & ~freeing & ~dropping) | arriving;

    // A copy granted now frees its pair in the next cycle: word 0 the pair
    // named by copy_pair, word 1 the pair after it. A status line's word 1
    // has no pair.
    assign build_pair[lane] = pair_after(copy_pair[lane]);

    for (genvar pair = 0; pair < 3; pair++) begin : g_free
      assign freed_next[pair] = copy_vector[lane] &&
                                (building[lane] ? (!build_status[lane] && build_pair[lane] == 2'(pair)) :
                                                  copy_pair[lane] == 2'(pair));
      assign filled_next[pair] = |(position_next[2 * pair +: 2]) && !freed_next[pair];
    end

    assign freeing_next = {{2{freed_next[2]}}, {2{freed_next[1]}}, {2{freed_next[0]}}};

    // Keep at most two pairs full behind a held line, so that the top takes
    // no more of the lane's lines than it holds with two pairs
    assign held_back = blocked[lane] && !filled_next[place_next[2:1]] &&
                       ((filled_next | (3'b001 << place_next[2:1])) == 3'b111);

    // Step past a line once it is copied: after a line of one pair when its
    // word 0 is copied, since the line's push reads its head in that cycle,
    // and after a line of two pairs when its word 1 is granted
    assign one_pair = head_status[lane] || (head_bytes[lane] <= 7'd32);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_ready[lane]      <= 1'b0;
        position_valid[lane] <= '0;
        expected             <= '0;
        fill_pair            <= '0;
        copy_pair[lane]      <= '0;
        freed                <= '0;
        line_open            <= 1'b0;
        build_open           <= 1'b0;
        status_arrived[lane] <= 1'b0;
      end else begin
        out_ready[lane]      <= !flush && (!position_next[place_next] || freeing_next[place_next]) && !held_back;
        position_valid[lane] <= position_next;
        expected             <= expected_next;
        fill_pair            <= fill_next;
        if (copy_first[lane] && one_pair) begin
          copy_pair[lane] <= pair_after(copy_pair[lane]);
        end else if (word1_grant[lane]) begin
          copy_pair[lane] <= pair_after(build_pair[lane]);
        end
        freed                <= freed_next;
        line_open            <= !flush && (transfer[lane] ? !out_last[lane] : line_open);
        if (copy_first[lane]) begin
          build_open <= line_open && !(transfer[lane] && out_last[lane]);
        end else if ((transfer[lane] && out_last[lane]) || flush) begin
          build_open <= 1'b0;
        end
        status_arrived[lane] <= transfer[lane] && out_status[lane];
      end
    end

    // Load every position that may take the next beat, and mark it full only
    // when the beat moved
    for (genvar b = 0; b < 6; b++) begin : g_beat
      logic         beat_clk;
      logic [127:0] stored_beat;

      clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (place == 3'(b) && loadable[b]),
        .test_enable (scan_en),
        .gclk        (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        stored_beat <= out_data[lane];
      end

      assign position_data[lane][b] = stored_beat;
    end

    // Check that each beat comes in the order assumed and finds its place
    always_ff @(posedge clk) begin
      if (rst_n && transfer[lane]) begin
        assert (out_beat[lane] == expected);
        assert (loadable[place]);
      end
      if (rst_n && push) begin
        assert (queued[lane] != 3'd4);
      end
    end

    // Take the line's slot and size with its beat 0, in its pair
    for (genvar pair = 0; pair < 3; pair++) begin : g_head
      logic       head_clk;
      logic [4:0] stored_slot;
      logic [6:0] stored_bytes;
      logic       stored_status;

      clock_gate u_head_gate (
        .clk         (clk),
        .enable      (expected == 2'd0 && fill_pair == 2'(pair) && loadable[2 * pair]),
        .test_enable (scan_en),
        .gclk        (head_clk)
      );

      always_ff @(posedge head_clk) begin
        stored_slot   <= out_slot[lane];
        stored_bytes  <= out_bytes[lane];
        stored_status <= out_status[lane];
      end

      assign kept_slot[pair]   = stored_slot;
      assign kept_bytes[pair]  = stored_bytes;
      assign kept_status[pair] = stored_status;
    end

    assign head_slot[lane]   = kept_slot[copy_pair[lane]];
    assign head_bytes[lane]  = kept_bytes[copy_pair[lane]];
    assign head_status[lane] = kept_status[copy_pair[lane]];

    // Word 0 waits for the line before to be staged whole
    assign two_words[lane]   = head_status[lane] || (head_bytes[lane] > 7'd32);
    assign head_wide[lane]   = head_bytes[lane] > 7'd16;
    assign build_wide[lane]  = build_bytes[lane] > 7'd48;
    assign word0_ready[lane] = position_valid[lane][{copy_pair[lane], 1'b0}] && !building[lane] &&
                               (head_status[lane] || (head_bytes[lane] <= 7'd16) ||
                                position_valid[lane][{copy_pair[lane], 1'b1}]);
    assign word1_ready[lane] = building[lane] &&
                               (build_status[lane] ||
                                (position_valid[lane][{build_pair[lane], 1'b0}] &&
                                 ((build_bytes[lane] <= 7'd48) || position_valid[lane][{build_pair[lane], 1'b1}])));

    // Word 0 is copied only when the queue will have room for its line and
    // fewer than three staged lines wait for a look-up, counting a line that
    // is pushed in this cycle. Once a line is held, word 0 waits until fewer
    // than two lines are staged, so that the top takes no more of the lane's
    // lines behind a held line than with a queue of two. Word 1 may follow
    // its word 0 in the next cycle, and a word 0 may follow a word 1. A word
    // 0 waits a cycle after another word 0, whose positions are freed only
    // then.
    assign unasked            = queued[lane] - 3'(flights[lane]);
    assign queue_room         = blocked[lane] ? (({1'b0, queued[lane]} + 4'(push)) < 4'd2) :
                                ((unasked + 3'(push)) < 3'd3 && ({1'b0, queued[lane]} + 4'(push)) < 4'd4);
    assign copy_request[lane] = (word0_ready[lane] && !copy_first[lane] && queue_room && !drop_line) ||
                                word1_ready[lane];

    // Keep a line between its two words from the grant of word 0, so that
    // word 1 can be granted in the next cycle. Word 0's memory is known only
    // in its copy cycle.
    assign build_start = copy_vector[lane] && !building[lane] && two_words[lane];

    clock_gate u_build_gate (
      .clk         (clk),
      .enable      (build_start),
      .test_enable (scan_en),
      .gclk        (build_clk)
    );

    always_ff @(posedge build_clk) begin
      line_slot_kept   <= head_slot[lane];
      line_bytes_kept  <= head_bytes[lane];
      line_status_kept <= head_status[lane];
      line_entry_kept  <= next_entry[lane];
    end

    always_ff @(posedge clk) begin
      if (copy_first[lane]) begin
        line_bank_kept <= write_bank;
      end
    end

    assign build_slot[lane]   = line_slot_kept;
    assign build_bytes[lane]  = line_bytes_kept;
    assign build_status[lane] = line_status_kept;
    assign build_entry[lane]  = line_entry_kept;
    assign build_bank[lane]   = copy_first[lane] ? write_bank : line_bank_kept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        building[lane] <= 1'b0;
      end else if (build_start) begin
        building[lane] <= 1'b1;
      end else if ((copy_vector[lane] && building[lane]) || (flush && build_open)) begin
        building[lane] <= 1'b0;
      end
    end

    // Queue a line once it is staged whole, and take it off once accepted.
    // The four entries form a ring, and queue_start names the oldest. A line
    // is pushed only when the queue has room, since its word 0 waited for it.
    assign push = (copy_first[lane] && !two_words[lane]) || copy_second[lane];
    assign pop  = decided[lane] && decision_accept && !(decision_second && blocked[lane]);

    always_comb begin
      if (copy_second[lane]) begin
        push_entry = {build_slot[lane], build_bytes[lane], build_status[lane], build_entry[lane],
                      build_bank[lane]};
      end else begin
        push_entry = {head_slot[lane], head_bytes[lane], head_status[lane], next_entry[lane], write_bank};
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_entry
      logic    queue_clk;
      staged_t stored;

      clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (push && 2'(queue_start + queued[lane][1:0]) == 2'(k)),
        .test_enable (scan_en),
        .gclk        (queue_clk)
      );

      always_ff @(posedge queue_clk) begin
        stored <= push_entry;
      end

      assign queue_entry[k] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[lane] <= '0;
        queue_start  <= '0;
      end else begin
        queued[lane] <= queued[lane] + 3'(push) - 3'(pop);
        if (pop) begin
          queue_start <= queue_start + 2'd1;
        end
      end
    end

    assign queue_head[lane] = queue_entry[2'(queue_start + flights[lane])];

    // Step the staging entry with each line's word 0
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_entry[lane] <= '0;
      end else if (copy_first[lane]) begin
        next_entry[lane] <= next_entry[lane] + 4'd1;
      end
    end

    // Ask for a look-up of the next staged line. Two column lines of a lane
    // can be in flight, and the second is cancelled when the first is held.
    // A status line waits for its lane's look-ups to end. A column line can
    // be served only in the descriptor port's read slot, a status line in any
    // cycle.
    assign decided[lane]       = decision_valid && (decision_lane == 2'(lane));
    assign lookup_staged[lane] = (queued[lane] > 3'(flights[lane])) && (flights[lane] != 2'd2) && !waiting[lane] &&
                                 (!blocked[lane] || flights[lane] == 2'd0) &&
                                 (!queue_head[lane].status || flights[lane] == 2'd0);
    assign column_ready[lane]  = lookup_staged[lane] && room && !queue_head[lane].status && column_enable;
    assign status_ready[lane]  = lookup_staged[lane] && room && queue_head[lane].status;
  end

  // Hold every look-up while the accepted lines have no room
  assign lookup_request = lookup_staged & {4{room}};

  // Register the lane status after the clamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle        <= '1;
      lane_reload_done <= '0;
      block_end_seen   <= '0;
      error_seen       <= '0;
    end else begin
      lane_idle        <= sts_idle;
      lane_reload_done <= sts_reload_done;
      block_end_seen   <= sts_block_end;
      error_seen       <= sts_error;
    end
  end

  assign block_error_event = block_end_seen & error_seen;

  // Grant round robin, in both arbiters. Each request blocks every request
  // below it, as in the simple priority arbiter of the priority arbiter
  // article (Listado 1, the three-input arbiter), and the chain starts after
  // the previous winner, which is how the Arbiter Formal Property Library
  // builds a round robin arbiter from a priority arbiter (section II, Table
  // 1, ASSUME_WINNER_AS_PREV_CYCLE_GNT).
  function automatic logic [2:0] first_after(input logic [3:0] request, input logic [1:0] last);
    logic [2:0] pick;
    pick = 3'd0;
    for (int i = 3; i >= 0; i--) begin
      if (request[2'(last + 2'd1 + 2'(i))]) begin
        pick = {1'b1, 2'(last + 2'd1 + 2'(i))};
      end
    end
    return pick;
  endfunction

  // Leave a lane out of the round once it has been granted while another
  // lane waits, until that lane is served. Each waiting lane is then passed
  // at most once by each other lane, so it is served within four grants
  // (Arbiter Formal Property Library, section II, Table 1,
  // ASSERT_RR_GNT_WITHIN_N_CYCLES). The lane that has waited longest is never
  // left out, so the copy arbiter still grants in every cycle with a request.
  function automatic logic [3:0] in_round(input logic [3:0] request, input logic [3:0] waiting_lanes,
                                          input logic [3:0][3:0] passed_by);
    logic [3:0] eligible;
    for (int lane = 0; lane < 4; lane++) begin
      eligible[lane] = request[lane];
      for (int other = 0; other < 4; other++) begin
        if (waiting_lanes[other] && passed_by[other][lane]) begin
          eligible[lane] = 1'b0;
        end
      end
    end
    return eligible;
  endfunction

  // Favour word 1 within the round, since it completes a line for look-up,
  // but only when the staging read will not need its memory. Word 1 goes to
  // the memory that its word 0 did not, and a read of a line's second word
  // waits while a word 1 is written to its memory. write_bank names the
  // memory that such a read takes in the next cycle, so a word 1 whose word
  // 0 went there is clear. Word 0 comes next, and any other word 1 last.
  // The look-up arbiter favours a column line in the read slot, which a
  // status line does not need. A column line waits for the read slot, and
  // the cycle goes unused when the round holds no other lane that can be
  // served.
  assign copy_favoured   = copy_request & building & ~(build_bank ^ {4{write_bank}});
  assign copy_opening    = copy_request & ~building;
  assign copy_eligible   = in_round(copy_request, copy_request, copy_passed_by);
  assign copy_choice     = (|(copy_eligible & copy_favoured)) ? (copy_eligible & copy_favoured) :
                           (|(copy_eligible & copy_opening)) ? (copy_eligible & copy_opening) : copy_eligible;
  assign lookup_favoured = column_ready | (status_ready & {4{!(|(lookup_eligible & column_ready))}});
  assign lookup_eligible = in_round(lookup_request, lookup_staged, lookup_passed_by);
  assign lookup_choice   = lookup_eligible & lookup_favoured;

  always_comb begin
    {copy_grant, copy_lane}     = first_after(copy_choice, copy_last);
    copy_vector                 = copy_grant ? (4'b0001 << copy_lane) : 4'b0000;
    {lookup_grant, lookup_lane} = first_after(lookup_choice, lookup_last);
    lookup_vector               = lookup_grant ? (4'b0001 << lookup_lane) : 4'b0000;
  end

  // Note the lanes granted while each lane waits. A look-up request keeps
  // its note while every look-up is held for room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_passed_by   <= '0;
      lookup_passed_by <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!copy_request[lane] || copy_vector[lane]) begin
          copy_passed_by[lane] <= 4'd0;
        end else begin
          copy_passed_by[lane] <= copy_passed_by[lane] | copy_vector;
        end
        if (!lookup_staged[lane] || lookup_vector[lane]) begin
          lookup_passed_by[lane] <= 4'd0;
        end else begin
          lookup_passed_by[lane] <= lookup_passed_by[lane] | lookup_vector;
        end
      end
    end
  end

  // Copy the granted word in the next cycle, through one-hot selects, since
  // each select drives 128 bits towards the staging memories. A word comes
  // from one of the three pairs. Word 1 shares word 0's index, so it must go
  // to the other memory. A status line takes its beat into the low half of
  // word 0 and its counts from the output buffer. A column line is counted
  // when its word 0 is copied, so a status line's counts hold exactly the
  // lines that its lane copied before it.
  assign word0_grant = copy_vector & ~building;
  assign word1_grant = copy_vector & building & ~build_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_last    <= 2'd3;
      lookup_last  <= 2'd3;
      copy_first   <= '0;
      copy_second  <= '0;
      select_position <= '0;
      count_bump   <= 1'b0;
      count_first  <= '0;
      count_second <= '0;
      stage_write  <= 1'b0;
      stage_second <= 1'b0;
      line_valid   <= 1'b0;
    end else begin
      if (copy_grant) begin
        copy_last <= copy_lane;
      end
      if (lookup_grant) begin
        lookup_last <= lookup_lane;
      end
      copy_first   <= copy_vector & ~building;
      copy_second  <= copy_vector & building;
      for (int lane = 0; lane < 4; lane++) begin
        for (int pair = 0; pair < 3; pair++) begin
          select_position[lane][2 * pair] <=
            (word0_grant[lane] && copy_pair[lane] == 2'(pair)) || (word1_grant[lane] && build_pair[lane] == 2'(pair));
          select_position[lane][2 * pair + 1] <=
            (word0_grant[lane] && copy_pair[lane] == 2'(pair) && !head_status[lane] && head_wide[lane]) ||
            (word1_grant[lane] && build_pair[lane] == 2'(pair) && build_wide[lane]);
        end
      end
      count_bump   <= |(copy_vector & ~building & ~head_status);
      count_first  <= copy_vector & ~building & head_status;
      count_second <= copy_vector & building & build_status;
      stage_write  <= copy_grant;
      stage_second <= copy_grant && building[copy_lane];
      line_valid   <= lookup_grant;
    end
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_grant),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    stage_index <= {copy_lane, building[copy_lane] ? build_entry[copy_lane] : next_entry[copy_lane]};
    stage_bank  <= !(building[copy_lane] && build_bank[copy_lane]);
    count_key   <= {copy_lane, head_slot[copy_lane]};
  end

  always_comb begin
    word_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int pair = 0; pair < 3; pair++) begin
        word_data = word_data |
                    {{128{select_position[lane][2 * pair + 1]}} & position_data[lane][2 * pair + 1],
                     {128{select_position[lane][2 * pair]}} & position_data[lane][2 * pair]};
      end
    end
  end

  // Register the look-up
  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_grant),
    .test_enable (scan_en),
    .gclk        (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    line_lane   <= lookup_lane;
    line_slot   <= queue_head[lookup_lane].slot;
    line_bytes  <= queue_head[lookup_lane].bytes;
    line_status <= queue_head[lookup_lane].status;
    line_place  <= {queue_head[lookup_lane].bank0, lookup_lane, queue_head[lookup_lane].entry};
    line_second <= (flights[lookup_lane] != 2'd0);
  end

  // Count each lane's look-ups in flight, and hold a lane whose line found
  // no room until a descriptor is written. Only the held line reads again
  // while its lane is blocked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flights <= '0;
      blocked <= '0;
      waiting <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        flights[lane] <= flights[lane] + 2'(lookup_vector[lane]) - 2'(decided[lane]);
        if (decided[lane] && !(decision_second && blocked[lane])) begin
          blocked[lane] <= !decision_accept;
        end
        // Any descriptor write lets a held line read again, one in its
        // decision cycle too
        waiting[lane] <= (waiting[lane] ||
                          (decided[lane] && !decision_accept && !(decision_second && blocked[lane]))) &&
                         !retry_all;
      end
    end
  end

  assign lane_blocked = blocked;

  assign merge_empty = !(|position_valid) && !(|building) && (queued == '0) && !stage_write;

  // Check the grant properties of both arbiters on the lanes' requests:
  // ASSERT_ONE_GNT_AT_A_TIME, ASSERT_GNT_ONLY_ON_REQ and
  // ASSERT_RR_GNT_WITHIN_N_CYCLES of the Arbiter Formal Property Library
  // (section II, Table 1), with N counted as four grants. A look-up request
  // keeps its count while every look-up is held for room.
  logic [3:0][1:0] copies_passed;
  logic [3:0][1:0] lookups_passed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copies_passed  <= '0;
      lookups_passed <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!copy_request[lane] || copy_vector[lane]) begin
          copies_passed[lane] <= 2'd0;
        end else if (copy_grant) begin
          copies_passed[lane] <= copies_passed[lane] + 2'd1;
        end
        if (!lookup_staged[lane] || lookup_vector[lane]) begin
          lookups_passed[lane] <= 2'd0;
        end else if (lookup_grant) begin
          lookups_passed[lane] <= lookups_passed[lane] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && copy_grant) begin
      assert ((copy_vector & (copy_vector - 4'd1)) == 4'd0);
      assert ((copy_vector & ~copy_request) == 4'd0);
      for (int lane = 0; lane < 4; lane++) begin
        assert (!(copy_request[lane] && !copy_vector[lane] && copies_passed[lane] == 2'd3))
          else $error("copy lane %0d passed by four grants, copy_request %b", lane, copy_request);
      end
    end
    if (rst_n && lookup_grant) begin
      assert ((lookup_vector & (lookup_vector - 4'd1)) == 4'd0);
      assert ((lookup_vector & ~lookup_request) == 4'd0);
      for (int lane = 0; lane < 4; lane++) begin
        assert (!(lookup_request[lane] && !lookup_vector[lane] && lookups_passed[lane] == 2'd3))
          else $error("look-up lane %0d passed by four look-ups, lookup_request %b", lane, lookup_request);
      end
    end
  end

endmodule
